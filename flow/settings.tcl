# ASAP7 settings shared by every stage of the bank flow

set design l2s_bank
set out_dir $::env(OUT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_source_dir $platform_dir/lib/NLDM
set lib_dir $out_dir/lib
file mkdir $lib_dir

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_name fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_name.lef
set macro_lib $lib_source_dir/$macro_name.lib

# Vt flavours
# Synthesis takes its flops from the first one.
set vt_flavours {LVT RVT SLVT}

# Liberty for one corner (SS, TT or FF), as run-time copies because the kit ships most of them gzipped
proc corner_libs {corner} {
  global lib_source_dir lib_dir vt_flavours
  set libs {}
  foreach vt $vt_flavours {
    foreach source [list \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
      set copy $lib_dir/[file rootname $source]
      if {[file extension $source] ne ".gz"} {
        set copy $lib_dir/$source
      }
      if {![file exists $copy]} {
        if {[file extension $source] eq ".gz"} {
          exec gzip -dc $lib_source_dir/$source > $copy.tmp
        } else {
          file copy -force $lib_source_dir/$source $copy.tmp
        }
        file rename -force $copy.tmp $copy
      }
      lappend libs $copy
    }
  }
  return $libs
}

# Corner
# Synthesis and placement run at SS (0.63 V, 100 C). The SRAM has a typical view only.
set corner SS

# Cells kept out of mapping and repair
# The platform bars the xp and x1p sizes. DFFHQx4 has no scan twin, and no scan flop has an
# asynchronous reset, so synthesis must map every register to DFFHQN, which the place stage
# turns into SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

# Outputs that cross the spine to its centre (Specification, Bank ports and budgets), as one
# regular expression
set spine_output_pattern {^(hold|wr_hold|wbq_.*|epoch_idle.*|ev_split|ev_walk|err_ack)$}

# Cells the flow inserts
set clock_gate ICGx1_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# Floorplan
# The utilization target holds for the placed bank, so the die allows for the cell area that
# repair adds at placement (1.7% over the scan netlist in the first placed run). The clock
# tree and the SRAM hold buffers come on top.
set utilization 0.56
set repair_growth 1.02
# The macro row, with five pin channels that each hold an M5 strap pair, needs about 134 um of
# core width, so the bank is a little wider than the estimated 124 x 86 um.
set aspect_ratio 1.52
set macro_halo 2.0
set core_margin 1.08

# Power grid
# The M5 strap pitch is short enough for a VDD and VSS pair to land on the rows of every channel
# between macros, which the floorplan checks.
set strap_pitch 3.78
set strap_pair_width 0.312

# Placement
# PLACE_MODE=ci legalizes without timing repair. The latencies stand in for the clock tree until
# it is built.
set sdc_file constraints/l2s_bank.sdc
set place_mode full
if {[info exists ::env(PLACE_MODE)] && $::env(PLACE_MODE) ne ""} {
  set place_mode $::env(PLACE_MODE)
}
set place_density 0.65
# The acc_sector paths into wr_hold and the walker lost 24 ps from global route to extraction
# and 12 ps more from placement (bank-route-6, bank-signoff-5), so repair aims above zero.
set setup_margin 25

# Input delay cells
# Inputs have a minimum delay of zero from the registers' mean clock arrival, so an input that
# goes straight to registers misses hold on every register clocked after the mean, and hold
# repair put a buffer next to each port buffer, which packed the bank's pin band to 95%. A port
# buffer whose every load is a register's D pin is a delay cell instead, which meets most of
# that hold with one cell.
set input_delay_cell HB4xp67_ASAP7_75t_R
proc input_delay_buffers {} {
  global input_delay_cell
  set delay_cell [[ord::get_db] findMaster $input_delay_cell]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^input[0-9]+$} [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getMTerm] getName]
      }
    }
    if {[llength $loads] > 0 && [llength [lsearch -all -inline -not -exact $loads D]] == 0} {
      $inst swapMaster $delay_cell
      incr swapped
    }
  }
  puts "input port buffers made delay cells: $swapped"
}
set clock_latency 250
set gate_latency 150

# Sessions with several corners
# Each corner gets the cell Liberty and the view of the macro below it. A {corner} in the view's
# path is replaced by the corner's name.
proc read_corners {corners macro_view} {
  global platform_dir
  define_corners {*}$corners
  source $platform_dir/liberty_suppressions.tcl
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [string map [list "{corner}" $corner] $macro_view]
  }
}

# Wire capacitance of the top at global route
# Extraction of make-signoff-2's route read more capacitance a micron than the platform's layer
# values on M2 to M6 and less on M7 (the median over the nets that keep 70% of their length on
# one layer), and paths lost up to 85 ps from the global route to extraction. The top's
# global-route sessions scale the layer values by these factors.
set slice_capacitance_factors {M2 1.04 M3 1.13 M4 1.10 M5 1.03 M6 1.19 M7 0.88}
proc scale_layer_capacitance {factors} {
  global platform_dir
  set rc_file [open $platform_dir/setRC.tcl]
  set scaled 0
  foreach line [split [read $rc_file] \n] {
    if {[regexp {set_layer_rc -layer (M[0-9]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]
        && [dict exists $factors $layer]} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * [dict get $factors $layer]}]
      incr scaled
    }
  }
  close $rc_file
  if {$scaled != [dict size $factors]} {
    error "scale_layer_capacitance: $scaled of [dict size $factors] layers found in setRC.tcl"
  }
}

# Port nets held out of hold repair
# A hold buffer on a port net delays every branch behind it, and the repair then buffers the
# branches that miss hold one by one. With all set, every port net is held, and otherwise only
# those that reach no register directly, so that a port wired straight to registers can still
# take its delay cell. Returns the nets that it held.
proc hold_port_nets {all} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[regexp {^(SDF|DFF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$all || $registers == 0} {
      $net setDoNotTouch 1
      lappend nets $net
    }
  }
  return $nets
}

# One line of setup and hold slack at a corner, in ps
proc slack_line {corner} {
  set scene [sta::find_scene $corner]
  return [format "%s: worst setup slack %.1f ps, TNS %.1f ps; worst hold slack %.1f ps, TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# Clock tree
# The first Vt flavour gives the tree's buffers, like the flops. The SRAM clock pins hang on an
# early branch that leads the flops' mean arrival at SS by about sram_clock_lead ps, and
# sram_branch_delay is that branch's own delay (two buffers and the row's wire), measured on the
# first built tree.
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_trunk_buffer BUFx12_ASAP7_75t_L
set sram_leaf_buffer BUFx8_ASAP7_75t_L
set sram_clock_lead 100
set sram_branch_delay 115
set hold_margin 8
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing
# The bank keeps signals on M2 to M6. Clock nets start at M4, as on the platform.
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
# Global route keeps more of M2 and M3 free than of the layers above. At a flat 0.25 it filled
# both to 48% against 23 to 39% on M4 to M6, and the first detailed routing round left 9,000
# markers on M2 and 4,500 on M3 of 16,315.
set routing_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2}
# Slews came out up to 8% over the specification's limit at sign-off, on the scan enable's
# long nets after detours, so repair at global route keeps a margin.
set route_slew_margin 15
# Setup read about 12 ps worse after the reroute than the repair at global route had left it,
# and 24 ps worse again once extracted at sign-off.
set route_setup_margin 40
set route_threads 6
if {[info exists ::env(ROUTE_THREADS)] && $::env(ROUTE_THREADS) ne ""} {
  set route_threads $::env(ROUTE_THREADS)
}

# Finishing
# Plain fillers only, because decap cells placed after routing can break spacing to wires.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set rcx_rules $platform_dir/rcx_patterns.rules

# Repair with scan_en free
# func holds scan_en low, and port buffering, electrical repair and hold repair leave a net at a
# constant as it is. Its net of thousands of pins is timed in shift, where it changes between the
# shift and capture cycles, so each of these steps frees it for its own run and holds it low
# again after. Hold does not depend on the period, so func's hold repair covers shift's.
proc with_scan_en_free {body} {
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  try {
    uplevel 1 $body
  } finally {
    set_case_analysis 0 $scan_enable
  }
}

# Spine port registers
# The scan flop behind a spine output, found from the pin through at most depth cells, of which
# all but the flop are inverters or buffers. Empty when there is none.
proc spine_port_flop {bterm depth} {
  set net [$bterm getNet]
  for {set level 0} {$level < $depth && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match SDFH* $master_name]} {
      return $driver
    }
    if {![regexp {^(INV|BUF)} $master_name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
