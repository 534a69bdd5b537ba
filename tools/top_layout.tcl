# Router settings of the top level that OpenROAD's commands do not reach. The top's flow scripts call
# these procs by their own names.

# Repairs leave out the noise cures on nets into and over hardened blocks and the rows of quick
# buffers at block pins whose timing arcs a view lacks. No sign-off limit asks for either, and at the
# top they put chains of five buffers on two-micron nets between a port and a partition pin.
proc quiet_block_repairs {} {
  set_signoff_parts -noise_cures 0 -block_copies 0
}

# Extraction keeps its result where the layout still has shorts, which the router's check and
# sign-off count on their own. Without it the router's extractor keeps no parasitics at all.
proc extract_despite_faults {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}
