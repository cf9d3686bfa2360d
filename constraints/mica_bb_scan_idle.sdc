# scan_en is held low in the functional modes; the flow leaves it free so that the shift paths get hold repair
set_case_analysis 0 [get_ports scan_en]

# In these modes the scan pin of a register in a PLL or converter domain is not selected, and the cell checks that
# pin only while SE is high, so the timer leaves it without a check. A chain still reaches it from the scan input
# or the register ahead of it, and that crossing takes a bound at the pin, as every other crossing into these
# domains does. The bound is two core periods: a scan input's budget counts from the core tree's mean arrival,
# which the bound leaves out, and takes 40% of a core period after it. The ring domain's own bound, one ring
# period, already covers its scan pins.
set scan_pin_bound [expr {2 * [get_property [get_clocks core_clk] period]}]
foreach domain {pll_hi pll_lo adc_clk} {
  set scan_pins {}
  foreach register [all_registers -clock [get_clocks $domain]] {
    set pin [get_pins -quiet [get_full_name $register]/SI]
    if {[llength $pin]} {
      lappend scan_pins $pin
    }
  }
  if {[llength $scan_pins]} {
    set_max_delay -ignore_clock_latency $scan_pin_bound -from [get_clocks core_clk] -to $scan_pins
    set_false_path -hold -from [get_clocks core_clk] -to $scan_pins
  }
}
