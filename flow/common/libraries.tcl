# ASAP7 libraries and views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# List the threshold flavours, first one for flops, clock buffers and tie cells
set vt_flavours {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set primary_vt [lindex $vt_flavours 0]

# Collect Liberty files by corner
foreach corner {SS FF TT} {
    set liberty($corner) {}
    foreach vt $vt_flavours {
        set vt_name [dict get $vt_names $vt]
        lappend liberty($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt_name}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt_name}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt_name}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt_name}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
    }
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_[dict get $vt_names $primary_vt]_SS_nldm_220123.lib

# Only a typical view exists for the SRAM
set sram_name fakeram_256x64
set sram_liberty $lib_dir/$sram_name.lib
set sram_lef $lef_dir/$sram_name.lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Keep out cells that crowd pins, and flops without a scan twin
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4_* DFFLQx4_*
}

set tie_high_cell TIEHIx1_ASAP7_75t_$primary_vt
set tie_low_cell TIELOx1_ASAP7_75t_$primary_vt
set buffer_cell BUFx2_ASAP7_75t_$primary_vt
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set site_name asap7sc7p5t
