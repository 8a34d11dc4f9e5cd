source [file join [file dirname [info script]] setup.tcl]

read_db $results/floorplan/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set twins [dict create {*}$scan_twins]

# flops to their scan twins, scan data left open until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}

# clock gates whose test enable synthesis tied off
set gates 0
set retied 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate || [string match u_spare* [$inst getName]]} {
    continue
  }
  incr gates
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tie NULL
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tie [$iterm getInst]
      }
    }
  }
  if {$net ne "NULL" && $tie eq "NULL"} {
    # a buffered copy of scan_en is fine, any other driver is not
    set source $net
    while {$source ne $scan_enable} {
      set driver NULL
      foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "scan: [$inst getName]/SCE is driven by logic other than scan_en"
      }
      set source [[$driver findITerm A] getNet]
    }
    continue
  }
  $sce disconnect
  $sce connect $scan_enable
  incr retied
  if {$tie ne "NULL" && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# every register must now be a scan flop
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SCD] eq "NULL" && [$master getName] ne $clock_gate} {
    lappend left [$inst getName]
  }
}
puts "scan: $swapped flops swapped, $gates clock gates, $retied of them joined to scan_en"
if {[llength $left] > 0} {
  error "scan: [llength $left] registers have no scan twin, such as [lindex $left 0]"
}

save_stage scan
