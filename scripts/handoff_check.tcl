# Port arcs of pondweed_qm at one corner, from the netlist with SPEF or from the timing model
#
#   CHECK_VIEW=netlist|model|constraints CHECK_CORNER=SS CHECK_LIBS=... CHECK_NETLIST=... CHECK_SPEF=... \
#     CHECK_MODEL=... CHECK_WRAPPER=... CHECK_SDC=... CHECK_OUT=... sta -no_init -exit scripts/handoff_check.tcl
#
# The constraints view reads the netlist with SPEF and the written functional SDC, for the
# block's worst setup and hold slack. The netlist and model views get the same constraints:
# ideal inputs, no derate and no uncertainty, which is how write_timing_model measures, and
# the specification's 4 fF on every output. Each figure is then an arc as seen from the
# pins, so the two views must agree.

set view $::env(CHECK_VIEW)
set corner $::env(CHECK_CORNER)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {$view eq "constraints"} {
  read_verilog $::env(CHECK_NETLIST)
  link_design pondweed_qm
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(CHECK_SDC)
  set file [open $::env(CHECK_OUT) w]
  foreach {name side} {setup_slack max hold_slack min} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $file [join [list $corner constraints all $name [format %.1f $worst]] \t]
  }
  close $file
  exit
} elseif {$view eq "netlist"} {
  read_verilog $::env(CHECK_NETLIST)
  link_design pondweed_qm
  read_spef $::env(CHECK_SPEF)
} else {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design pondweed_qm_model_top
}

# Clocks
set core_period 1111
set fabric_period 2000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group core_clk -group fabric_clk

# Functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Port groups
set groups {
  enqueue       core_clk   input  {enq_valid enq_desc[*]}
  dequeue_ready core_clk   input  {deq_ready[*]}
  completion    core_clk   input  {cpl_valid[*] mbr_up[*]}
  ahb_in        fabric_clk input  {HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY}
  enqueue_ready core_clk   output {enq_ready}
  dequeue       core_clk   output {deq_valid[*] deq_data[*]}
  ahb_out       fabric_clk output {HRDATA[*] HREADYOUT HRESP}
}
set_load 4 [all_outputs]
foreach {group clock direction names} $groups {
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $names]
  } else {
    set_output_delay 0 -clock $clock [get_ports $names]
  }
}

proc worst_slack {direction names side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $names] -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $names] -path_delay $side -group_path_count 1]
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Arcs
# Inputs: setup is the period less the setup slack, and hold is the hold slack negated.
# Outputs: the clock-to-output delay is the period less the setup slack at the latest and
# the hold slack at the earliest.
set missing 0
set file [open $::env(CHECK_OUT) w]
foreach {group clock direction names} $groups {
  set period [expr {$clock eq "core_clk" ? $core_period : $fabric_period}]
  set late [worst_slack $direction $names max]
  set early [worst_slack $direction $names min]
  if {$late eq "" || $early eq ""} {
    puts "HANDOFF_CHECK no path for $group in the $view view at $corner"
    set missing 1
    continue
  }
  if {$direction eq "input"} {
    puts $file [join [list $corner $view $group setup [format %.1f [expr {$period - $late}]]] \t]
    puts $file [join [list $corner $view $group hold [format %.1f [expr {-$early}]]] \t]
  } else {
    puts $file [join [list $corner $view $group clock_to_output_max [format %.1f [expr {$period - $late}]]] \t]
    puts $file [join [list $corner $view $group clock_to_output_min [format %.1f $early]] \t]
  }
}
close $file
exit $missing
