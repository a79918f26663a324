# Liberty of one corner for the own checks, in openroad or sta: the platform's cells in LVT,
# RVT and SLVT (SS for slow, FF for fast, TT for typical, as flow/common.mk takes them) and the
# SRAM macros' typical view.
proc read_check_libraries {corner} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set mended_dir [expr {[info exists ::env(PSF_CHECKS_OUT)] ? $::env(PSF_CHECKS_OUT) : "build/checks"}]/liberty
  file mkdir $mended_dir

  # Timing groups on output pins of the kit's cells
  suppress_msg 1212

  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${date}.lib.gz
    }

    # A clock gate whose enable is tied high passes no rising edge in OpenSTA, because the
    # condition on its falling-only arc disables the default arc. The copy read here drops
    # that condition, so that registers behind such a gate keep their clock and its delay.
    set name asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    set handle [open $lib_dir/$name]
    set text [read $handle]
    close $handle
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    # Sessions run side by side, so each writes its own file and renames it into place.
    set handle [open $mended_dir/$name.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $mended_dir/$name.[pid] $mended_dir/$name
    read_liberty $mended_dir/$name
  }

  # The SRAMs have a typical view only. The SDC derates them by 10%.
  foreach macro {fakeram_256x128 fakeram7_256x256} {
    read_liberty $lib_dir/$macro.lib
  }
}
