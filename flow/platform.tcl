# ----------------------------------------------------------------------
# platform.tcl
# ASAP7 libraries, views and cell choices
# ----------------------------------------------------------------------
# Plain Tcl, so that synthesis and every layout stage can source it.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------
# The first flavour gives the registers. The clock tree alone takes the
# SLVT cells, which are barred from synthesis and repair, so that the
# share of SLVT stays with the clock cells.

set vt_flavours    {R L}
set clock_flavour  SL
set view_flavours  [concat $vt_flavours $clock_flavour]

# ----------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------

set macro_masters {fakeram7_256x256 fakeregfile_64x64}

foreach corner {SS TT FF} {
    set liberty($corner) {}
    foreach vt $view_flavours {
        foreach {group issue} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            lappend liberty($corner) \
                {*}[glob $library_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${issue}.lib*]
        }
    }
    # The macros have a typical view only, so every corner reads it.
    foreach master $macro_masters {
        lappend liberty($corner) $library_dir/$master.lib
    }
}

# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $view_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

# ----------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------
# DFFHQx4 has no scan twin, so every register must map to DFFHQN.
# The kit's weak xp and x1p cells crowd the pins of the lower layers.

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_SL}

# Filler cells of every flavour, because a row beside an SLVT clock cell
# takes only SLVT fill.
set filler_masters {}
foreach vt $view_flavours {
    lappend filler_masters FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}

set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set tie_high      {TIEHIx1_ASAP7_75t_R H}
set tie_low       {TIELOx1_ASAP7_75t_R L}
set port_buffer   BUFx2_ASAP7_75t_R

# Each plain register and its scan twin, in every flavour.
set scan_masters {}
foreach vt $vt_flavours {
    foreach size {1 2 3} {
        lappend scan_masters DFFHQNx${size}_ASAP7_75t_$vt SDFHx${size}_ASAP7_75t_$vt
    }
}
