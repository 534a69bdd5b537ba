# STATUS BIT 4 AND ID 0x4644_4202
# Drawn by hand from the RTL difference at the changed registers' inputs, on the routed release 2.2 top.
# Every 2.2 cone stays, and the patch adds terms at its end. The nets it reuses are proved equal to their
# functions first (metal_claims.txt): _08452_ is the access state with a read, _08491_ the address of
# STATUS, _08644_ the complement of a read of ID, and net2204 the spine's core reset (active low).
# Spine cluster 4 lies among the event registers, cluster 5 beside the response register.
set flag_out spare_spine_4_flop0_scan_out
set response u_spine.u_mgmt_core.response_data

# FLAG
# D = reset_n & (report | flag & !status_read), with the register holding the flag itself. The reports
# are taken from the enables of the four uncorrectable counters' clock gates (report | !reset_n), which
# the reset term absorbs. The event registers' own outputs start the counters' carry chains, the top's
# worst paths, and a wire to the cluster on them took 12 ps.
connect_spare spare_spine_4_nor2 {A _03968_ B _03975_ Y eco_no_report_01}
connect_spare spare_spine_4_inv1 {A _03982_ Y eco_no_report_2}
connect_spare spare_spine_4_xor2 {A _03988_ Y eco_no_report_3}
connect_spare spare_spine_4_and2 {A eco_no_report_2 B eco_no_report_3 Y eco_no_report_23}
connect_spare spare_spine_4_nand2 {A eco_no_report_01 B eco_no_report_23 Y eco_report}
connect_spare spare_spine_5_nor2 [list A $flag_out B eco_status_read Y eco_flag_kept]
connect_spare spare_spine_4_ao22 {A1 net2204 A2 eco_report B1 net2204 B2 eco_flag_kept Y eco_flag_next}
connect_spare spare_spine_4_flop0 {D eco_flag_next}
connect_spare spare_spine_4_inv4 [list A $flag_out Y eco_flag]

# STATUS READ
# Bit 4 of a STATUS read was 0, so the flag is ORed in.
connect_spare spare_spine_5_and2 {A _08452_ B _08491_ Y eco_status_read}
connect_spare spare_spine_5_ao22 {A1 _08593_ B1 eco_status_read B2 eco_flag Y eco_response_4}
move_pin "$response\[4\]\$_DFF_P_/D" eco_response_4

# ID READ
# The revision byte goes from 0x01 to 0x02: bit 0 is cleared and bit 1 set on a read of ID.
connect_spare spare_spine_5_inv1 {A _08644_ Y eco_id_read}
connect_spare spare_spine_5_or2 {A _08516_ B eco_id_read Y eco_response_1}
move_pin "$response\[1\]\$_DFF_P_/D" eco_response_1
connect_spare spare_spine_5_nand2 {A _08497_ B _08644_ Y eco_response_0_n}
connect_spare spare_spine_5_inv4 {A eco_response_0_n Y eco_response_0}
move_pin "$response\[0\]\$_DFF_P_/D" eco_response_0
