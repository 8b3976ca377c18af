# Hand-off views of the routed slice, one step a session (VIEW_STEP)

set step $::env(VIEW_STEP)
set view_dir $::env(VIEW_DIR)
set results $::env(RESULTS_DIR)
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : "wsg_slice"}]
set spef $view_dir/$design.spef

# The sign-off libraries of one corner, and the SRAM's typical view, which
# serves both corners
proc corner_libraries {tag} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  lappend files $::platform/lib/NLDM/fakeram_256x64.lib
  return $files
}

# The file as written, less the writing tool's own first line, below a
# header of ours
proc rewrite_header {file header} {
  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  if {[string match "*generated-by:*" [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set channel [open $file w]
  puts $channel [join [concat $header $lines] \n]
  close $channel
}

switch $step {
  parasitics {
    # Parasitics
    # Extracted from the DEF as sign-off extracts them. ASAP7 has one set of
    # extraction rules, so this SPEF serves the slow corner (max RC) and the
    # fast one (min RC) alike. The router's own extractor gave parasitics
    # about 5 ps slower at SS than sign-off's, so it is not used here.
    foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef} {
      read_lef $platform/lef/$lef
    }
    read_def $results/6_final.def

    # The technology LEF gives the vias no resistance, so each cut layer
    # takes the kit's figure from setRC.tcl (there in kohm).
    set channel [open $platform/setRC.tcl]
    foreach line [split [read $channel] \n] {
      if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
      }
    }
    close $channel

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
  }

  constraints {
    # Plain constraints of one mode and corner
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    set tag [dict get {ss SS ff FF} $corner]
    foreach library [corner_libraries $tag] {
      read_liberty $library
    }
    read_verilog $results/6_final.v
    link_design $design
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $root/constraints/$mode.sdc
    read_spef $spef
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    set written $view_dir/${design}_${mode}_$corner.written.sdc
    write_sdc -no_timestamp -digits 4 $written

    # The port delays count from the clock arrival at a reference register,
    # the one nearest the mean arrival of the port registers. Each becomes a
    # number against the clock edge at the slice's own clock pin, by that
    # register's late arrival for -max and its early one for -min: added to
    # an input budget, taken from an output budget.
    proc clock_arrival {pin clock side} {
      set found {}
      foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[lsearch -exact [split [$path tag]] $clock] >= 0 && [string first "(clock prop)" [$path tag]] >= 0} {
            lappend found [$path arrival]
          }
        }
        $paths finish
      }
      if {![llength $found]} {
        error "no arrival of $clock at [get_full_name $pin]"
      }
      return [expr {[tcl::mathfunc::$side {*}$found] * 1e12}]
    }

    set channel [open $written]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    set plain {}
    set references {}
    foreach line $lines {
      if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
             $line -> direction delay clock side options pin ports]} {
        set arrival [clock_arrival [get_pins $pin] $clock $side]
        dict set references "$clock $side" [format "%s at %s %.2f ps" $clock $pin $arrival]
        set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s %s%s" \
          $direction $delay $clock $side $options $ports]
      } elseif {[string match "*-reference_pin*" $line]} {
        error "a port delay with a reference pin that could not be resolved: $line"
      } elseif {[string match "#*" $line]} {
        continue
      }
      lappend plain $line
    }

    set header [list \
      "# $design constraints, mode $mode, corner $tag (ps, fF)" \
      "# Generated by make views from constraints/$mode.sdc on the routed layout." \
      "# Port delays count from the clock edge at the slice's own clock pin. The" \
      "# interface budgets count from the clock arrival at the register nearest the" \
      "# mean arrival of the port registers, so at this corner that arrival (late" \
      "# for -max, early for -min) is added to each input delay and taken from each" \
      "# output delay:"]
    foreach key [lsort [dict keys $references]] {
      lappend header "#   [lindex $key 1] [dict get $references $key]"
    }
    set channel [open $view_dir/${design}_${mode}_$corner.sdc w]
    puts $channel [join [concat $header $plain] \n]
    close $channel
    file delete $written
  }

  model {
    # Timing model of one corner, and the abstract at SS
    # Each corner is written in a session of its own, since a session with
    # both loaded can give the fast model slow clock-to-output times. The
    # boundary's driving cells are left out, so that a writer that counts the
    # clock port's driver into every arc cannot make the chip count it twice.
    set corner $::env(VIEW_CORNER)
    set tag [dict get {ss SS ff FF} $corner]
    foreach library [corner_libraries $tag] {
      read_liberty $library
    }
    read_db $results/6_final.odb
    read_spef $spef
    set ::clock_tree_built 1
    set ::abstract_views 1
    source $root/constraints/func.sdc
    read_spef $spef

    set model $view_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner $model
    rewrite_header $model [list \
      "/* $design timing model, mode func, corner $tag */" \
      "/* Generated by make views from the routed layout, with sign-off's parasitics */" \
      "/* and the func constraints without the input driving cells. */"]

    if {$corner eq "ss"} {
      set abstract $view_dir/$design.lef
      write_abstract_lef -bloat_occupied_layers $abstract
      rewrite_header $abstract [list \
        "# $design abstract" \
        "# Generated by make views from the routed layout."]
    }
  }

  default {
    error "VIEW_STEP is $step, not parasitics, constraints or model"
  }
}
