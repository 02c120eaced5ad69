# SCAN REPLACEMENT
set flops_before [llength [get_cells -filter "ref_name=~sg13g2_df*"]]
set_dft_config -clock_mixing no_mix
scan_replace
set scan_flops [get_cells -quiet -filter "ref_name=~sg13g2_sdf*"]
set plain_flops [get_cells -quiet -filter "ref_name=~sg13g2_df*"]
puts "scan flops [llength $scan_flops] of $flops_before flops"
if {[llength $plain_flops] > 0} {
  error "[llength $plain_flops] flops have no scan twin, first [get_full_name [lindex $plain_flops 0]]"
}
