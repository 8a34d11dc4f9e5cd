source [file join [file dirname [info script]] settings.tcl]

set views $::env(VIEW_DIR)
set folder $::env(READBACK_DIR)
set mode $::env(READBACK_MODE)
file mkdir $folder
set failures {}

# cell library and SRAMs at the slow corner
foreach library [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram_2p}_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram_1p}_slow_1p08V_125C.lib] {
  read_liberty $library
}
read_verilog $views/$design.v
link_design $design

# every cell resolved, the four SRAMs among them
set unresolved {}
set cells [get_cells *]
foreach cell $cells {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unresolved [get_full_name $cell]
  }
}
if {[llength $unresolved]} {
  lappend failures "[llength $unresolved] cells with no Liberty cell: [lrange $unresolved 0 4]"
}
foreach entry $macros {
  lassign $entry name master
  set found [get_cells -quiet -filter "ref_name == $master" $name.*]
  if {[llength $found] != 1} {
    lappend failures "[llength $found] instances of $master under $name"
  }
}

# ports against the abstract's pins
if {![file exists $folder/lef_pins.txt]} {
  error "netlist: no pin list of the abstract in $folder, run its read-back first"
}
set lef_pins [split [string trim [read [open $folder/lef_pins.txt]]] \n]
set ports [lsort [lmap port [get_ports *] {string cat [get_full_name $port] " " [get_property $port direction]}]]
foreach port $ports {
  if {$port ni $lef_pins} {
    lappend failures "port $port of the netlist is not in the abstract"
  }
}
foreach pin $lef_pins {
  if {$pin ni $ports} {
    lappend failures "pin $pin of the abstract is not in the netlist"
  }
}

# A pin list here names what is left open by design: address bits 1:0 are
# ignored, and port A of each two-port delay bank only writes, so its read
# data drive nothing.
set unread_ports {s_axil_awaddr[0] s_axil_awaddr[1] s_axil_araddr[0] s_axil_araddr[1]}
set unread_pins {}
foreach bank {u_delay.u_bank_even u_delay.u_bank_odd} {
  if {[get_property [get_cells $bank.u_macro] ref_name] eq $sram_2p} {
    lappend unread_pins $bank.u_macro/A_DOUT*
  }
}

# Spare cells leave their outputs open until a metal change uses them, and one
# cell of each revision pair drives nothing. Only a design with spares has them.
set spare_pins {u_spare* u_regs.u_revision.*}

# every port reaches a cell
set open_ports {}
foreach port [get_ports *] {
  set reached 0
  set iterator [[sta::get_port_pin $port] connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_leaf]} {
      incr reached
    }
  }
  $iterator finish
  if {!$reached} {
    lappend open_ports [get_full_name $port]
  }
}
if {[lsort $open_ports] ne [lsort $unread_ports]} {
  lappend failures "ports reaching no cell: $open_ports, by design: $unread_ports"
}

# every cell input on a net, every cell output driving a load
foreach pin [get_pins -filter "direction == input" */*] {
  if {![llength [get_nets -quiet -of_objects $pin]]} {
    lappend failures "input [get_full_name $pin] on no net"
  }
}
set dangling {}
foreach pin [get_pins -filter "direction == output" */*] {
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      incr loads
    }
  }
  $iterator finish
  if {!$loads} {
    lappend dangling [get_full_name $pin]
  }
}
set allowed {}
foreach pattern $unread_pins {
  set matched [lsearch -all -inline -glob $dangling $pattern]
  if {![llength $matched]} {
    lappend failures "no open output matches $pattern"
  }
  lappend allowed {*}$matched
}
set spare_outputs 0
foreach pattern $spare_pins {
  set matched [lsearch -all -inline -glob $dangling $pattern]
  incr spare_outputs [llength $matched]
  lappend allowed {*}$matched
}
if {$spare_outputs} {
  puts "netlist: $spare_outputs open outputs of spare and revision cells left out"
}
set driving_nothing {}
foreach pin $dangling {
  if {$pin ni $allowed} {
    lappend driving_nothing $pin
  }
}
if {[llength $driving_nothing]} {
  set out [open $folder/driving_nothing_$mode.txt w]
  puts $out [join $driving_nothing \n]
  close $out
  lappend failures "[llength $driving_nothing] cell outputs drive nothing, such as [lrange $driving_nothing 0 2], listed in\
    $folder/driving_nothing_$mode.txt"
}

# parasitics on every net that has a load
read_spef $views/$design.spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
    set section [expr {$partially eq "" ? "none" : "partial"}]
    if {$section eq "partial"} {
      set partial $count
    }
  } elseif {$section eq "none" && [string trim $line] ne ""} {
    lappend unannotated [string trim $line]
  }
}
if {$section eq ""} {
  error "netlist: no annotation summary in the report"
}
set loaded {}
foreach pin $unannotated {
  if {[string map {\\ {}} $pin] ni $dangling} {
    lappend loaded $pin
  }
}
if {[llength $loaded] || $partial} {
  lappend failures "[llength $loaded] loaded nets without parasitics ([lrange $loaded 0 4]), $partial partly annotated"
}

# the mode's constraints; an error stops the session and a warning fails the make target
read_sdc $views/${design}_$mode.sdc
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

foreach failure [lrange $failures 0 19] {
  puts "netlist: FAIL $failure"
}
if {[llength $failures] > 20} {
  puts "netlist: FAIL and [expr {[llength $failures] - 20}] more"
}
puts [format "netlist: %d cells, %d ports, %d drivers without parasitics, %d of them with a load;\
  %s mode at the slow corner: setup %.3f ns, hold %.3f ns" [llength $cells] [llength $ports] [llength $unannotated] \
  [llength $loaded] $mode $setup $hold]
if {[llength $failures]} {
  puts "netlist: [llength $failures] mismatches"
  exit 1
}
puts "netlist: PASS in $mode mode"
