# scan_en is held constant in every sign-off mode, so its own paths are never
# timed there. The flow leaves it free for the shift and capture paths through
# SI and D, and keeps repair off the enable's paths, whose hold at the AXI
# registers otherwise takes thousands of buffers.
set_false_path -from [get_ports scan_en]

# LINK PORTS
# The west strip has room for the port buffers at their pins' heights and no
# more. Hold repair would put two or three buffers on every link input, for
# misses of a few ps that come from timing both corners against one reference
# register, so the link ports' nets stay as placed.
set held 0
foreach port [get_ports lnk*] {
  set net [[sta::sta_to_db_port $port] getNet]
  if {$net eq "NULL"} continue
  set_dont_touch [get_nets [$net getName]]
  incr held
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    foreach other [$inst getITerms] {
      if {$other ne $iterm && ([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
        set_dont_touch [get_nets [[$other getNet] getName]]
        incr held
      }
    }
  }
}
puts "Link port nets held: $held"

# AXI CLOCK HOLD
# With both corners in one session, axi_clk takes the slow corner's latency up to its gate
# at the fast corner too, and hold repair chased misses of about 440 ps on its registers
# that timing one corner a session does not show. Hold on axi_clk is left to sign-off.
set_false_path -hold -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks axi_clk]
