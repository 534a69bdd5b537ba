Top 11: the top's static drop with the spare cells, 2.1 against 2.2
====================================================================

This analysis of the routed 2.2 top builds nothing new. The top's static drop (the worse rail, in
percent of the 0.7 V supply, against a 2% share) was 1.22% in release 2.1 and is 1.54% in release 2.2.
In 2.1 the figure is the VSS drop at ``u_pipe0``'s centre and VDD's worst point is ``u_pipe3``'s
centre. In 2.2 it is a VDD node in the north port band over ``u_pipe3``::

    top-30  VDD  1.089 %   7.62 mV at u_pipe3 (399.972, 75.6)      VSS  1.2197 %  8.54 mV at u_pipe0 (52.356, 75.6)
    top-36  VDD  1.5381 %  10.8 mV at input3288 (422.361, 148.77)  VSS  1.2239 %  8.57 mV at u_pipe0 (52.356, 75.6)

Release 2.2 put the rise down to a clock leaf buffer of the strip's spare flip-flops beside the node,
read off the power report alone. We tested that reading with the drop check on copies of the 2.2 top
from which the suspected cause is removed, and found two causes. Together they account for all of the
rise but 0.22 mV.

What was run and read
---------------------

Release 2.1's figures and files are those of its release run (top-30, clean checkout of 084801f), read
and not run again. Every run below was made in a clean clone of e98ee94, whose build folder holds
copies of exactly the files that top-36's report lists as inputs (their hashes equal). The partitions
count with their own run's power only when the level check runs and passes, so each run was::

    H=/var/cache/nunivak/hdrop
    git clone /work/main $H/r22 && git -C $H/r22 checkout e98ee94     # build -> $H/r22build
    cd $H/r22
    python3 /work/main/scripts/drop_variant.py build/fdb_top/final.def $H/north/final.def --cells 'spare_north_*_flop?'
    sed 's|^def = "build/fdb_top/final.def"|def = "'$H'/north/final.def"|' signoff/fdb_top.toml > $H/north/fdb_top.toml
    signoff run $H/north/fdb_top.toml --only levels,power,ir -j 4 --out $H/runs/north

``scripts/drop_variant.py`` copies a routed DEF with one pin of the named cells taken off its net. A
clock buffer that is then left without a load is taken off its input net, and its output net is
removed, up the tree until a buffer still has a load. Cells stay placed, and the sections before and
after NETS are byte-equal to the source's. The sign-off exports its netlist and parasitics from that
DEF, so the taken-off flip-flops and buffers draw leakage alone (0.06 uW for each flip-flop). The
variants' GDS is the 2.2 one, which neither check reads. The variant with the 2.1 view changes only
the ``typical`` Liberty of ``fdb_table`` in the configuration copy, to the committed view of 084801f
(``git show 084801f:views/fdb_table_TT.lib``). Each run took 4 to 5 minutes.

On a DEF without the named cells the script stops and writes nothing::

    $ python3 scripts/drop_variant.py build/fdb_table/final.def $H/bad.def --cells 'spare_north_*_flop?'
    drop_variant: no instance of build/fdb_table/final.def matches spare_north_*_flop?      (exit 1)
    $ python3 scripts/drop_variant.py build/fdb_top/final.def $H/bad.def --cells 'spare_north_*_flop?' --pin CK
    drop_variant: 24 of the 24 named cells have no net on CK, first spare_north_0_flop0     (exit 1)

.. list-table:: Worst nodes of each run (runs in /var/cache/nunivak/hdrop/runs)
   :header-rows: 1

   * - run
     - change from the 2.2 top
     - power (mW)
     - VDD worst
     - VSS worst
     - VDD at (422.361, 148.77)
   * - top-30 (2.1, read)
     - release 2.1
     - 197.30
     - 1.089%, ``u_pipe3`` centre
     - 1.2197%, ``u_pipe0`` centre
     - 6.80 mV
   * - ``base``
     - none; voltages byte-equal to top-36's
     - 198.45
     - 1.5381%, ``input3288``
     - 1.2239%, ``u_pipe0`` centre
     - 10.77 mV
   * - ``local``
     - clock off the 4 flip-flops of clusters north_10 and north_11; 4 buffers without a load
       (``clkbuf_leaf_29_clk`` and the three above it)
     - 198.43
     - 1.3114%, ``input3288``
     - 1.2239%, ``u_pipe0`` centre
     - 9.18 mV
   * - ``north``
     - clock off the north strip's 24 spare flip-flops; 12 buffers without a load
     - 198.37
     - 1.2497%, ``input3288``
     - 1.2237%, ``u_pipe0`` centre
     - 8.75 mV
   * - ``allspare``
     - clock off all 76 spare flip-flops; 38 buffers without a load
     - 198.15
     - 1.1853%, ``input3288``
     - 1.2236%, ``u_pipe0`` centre
     - 8.30 mV
   * - ``views21``
     - the partition's TT view of 2.1
     - 198.43
     - 1.3557%, ``input3285`` (421.767, 148.77)
     - 1.2237%, ``u_pipe0`` centre
     - 9.49 mV
   * - ``allspare_views21``
     - both of the last two
     - 198.13
     - 1.0923%, ``u_pipe3`` centre
     - 1.2234%, ``u_pipe0`` centre
     - 7.02 mV

The north band's power, from each run's instance table (cells placed at y 146 um and above):

.. list-table::
   :header-rows: 1

   * - uW
     - top-30
     - ``base``
     - ``allspare``
     - ``views21``
     - ``allspare_views21``
   * - clock buffers
     - 1.1 (8 cells)
     - 174.1 (34 cells)
     - 71.8
     - 174.1
     - 71.8
   * - spare cells
     - none
     - 36.9
     - 1.5
     - 36.9
     - 1.5
   * - input buffers
     - 207.7
     - 253.2
     - 253.2
     - 220.9
     - 220.9
   * - other cells
     - 19.0
     - 5.1
     - 5.1
     - 5.1
     - 5.1
   * - all cells placed within 30 um east or west and 3 um north or south of the node
     - 23.2
     - 57.6
     - 35.3
     - 44.6
     - 22.3

Cause
-----

The grid and its feeds are those of 2.1. The supply nets' section of the two top DEFs is byte-equal,
and ``power.sources`` did not change. The partitions count 48.61 mW in 2.1 and 48.75 mW in 2.2, and
their centres drop 7.62 and 7.65 mV. What changed is the current drawn in the band. The whole north
band rose, by 0.7 to 4.0 mV, and the worst point stayed where 2.1's band was worst, among
``u_pipe3``'s input buffers.

- The spare flip-flops' clock. In 2.1 the north band held no buffer of the core clock, only eight of
  the management and gated clocks (1.1 uW). In 2.2 the tree reaches the north strip's 24 flip-flops,
  two every 37.37 um, with leaf buffers beside the clusters and buffers above them in the band. Beside
  the node stand ``clkbuf_leaf_29_clk`` (6.1 uW, 5.6 um west), the three buffers that serve only it
  (``clkbuf_6_3_0_clk``, ``clkbuf_7_4_0_clk`` and ``clkbuf_8_4__f_clk``, 10.3 uW together, 25 um
  west) and the flip-flops of clusters north_10 and north_11 (6.1 uW, at x 393.8 and 431.2 um).
  Taking the clock off those four flip-flops lowers the node by 1.59 mV. Taking it off the whole north
  strip lowers it by 2.02 mV, and off every spare flip-flop (the strips share buffers higher up) by
  2.47 mV.
- The partition's input load. The 2.2 partition's TT view gives ``lkp_fid`` 3.33 fF and ``lkp_port``
  5.89 fF a pin on average, against 0.99 and 0.81 fF in 2.1 (``lkp_mac`` 3.64 against 3.80 fF). The
  north input buffers, which drive these pins, draw 253.2 uW instead of 207.7 uW. With 2.1's view the
  node drops 1.28 mV less.

With both removed, the node reads 7.02 mV against 2.1's 6.80 mV, VDD's worst point returns to
``u_pipe3``'s centre (7.65 mV against 7.62 mV), and the top's figure is again the VSS drop at
``u_pipe0``'s centre, 1.2234% against 2.1's 1.2197%. Of the 3.97 mV rise at the node, the spare
clock takes about 2.5 mV and the partition's pin load about 1.3 mV. The rest, 0.22 mV here and up to
1.1 mV in the band between x 160 and 320 um, lies in the tree's upper buffers that serve function
flip-flops and spares together and were placed in the band (``clkbuf_5_2__f_clk``, 30 uW at x 285 um,
over 94 function flip-flops). A copy of the DEF cannot move them.

So 2.2's reading named the right place, but the leaf buffer beside the node is only one part of the
cause. The branch above it, the spare clock elsewhere in the strips and the partition's heavier input
load, which has nothing to do with the spares, all add to it. 1.54% remains within the 2% share, and
no fix was made. These fixes could be tried: keeping the tree's upper levels out of the port bands, a
stronger grid in the band, or leaving the strips' spare flip-flops off the clock until a metal-only
change needs one.

Notes found on the way:

- ``--only ir`` and ``--only power,ir`` count each partition at 0 W, with the note that its power is
  only what Liberty and ``power.macro_mw`` state. On the 2.2 DEF that gave 1.15% (8.03 mV at the same
  node). Only a run with a passing level check applies the partition's own 48.75 mW.
- The partition's GDS in ``build/`` was written again after the release run, so the level check fails
  on it there, and the partitions count 0 W again. That is why the runs use copies of top-36's inputs.

Not done: a layout of the 2.2 top without spares or with a different clock tree, so the shared upper
buffers stay in the band in every variant. We did not trace why the 2.2 partition's ``lkp_fid`` and
``lkp_port`` pins load more. We looked at the south band only on the drop map (its worst VDD point
rose from 4.90 to 6.31 mV, with 111 uW more clock and 37 uW of spare flip-flops), and it is not the
worst. VSS was not split by source. The variants are diagnostics, judged by the power and drop checks
alone. Release 2.1 was not rebuilt or run again.
