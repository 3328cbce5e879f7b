# ------------------------------------------------------------------------------
# settings.tcl    Flow settings for the fbc block, by stage
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------
set kit_dir          build/kit
set tech_lef         $kit_dir/lef/asap7_tech_1x_201209.lef
set vt_tags          {L R SL}
set vt_names         {LVT RVT SLVT}
set macro_master     fakeram_256x64
set site_name        asap7sc7p5t
set tap_master       TAPCELL_ASAP7_75t_L

# Liberty of one corner (SS, TT or FF): the cells of every Vt, then the macro.
# The macro has only a typical view, which stands in at every corner.
proc corner_libs {corner} {
  set libs {}
  foreach vt $::vt_names {
    foreach part [list AO_${vt}_${corner}_nldm_211120 INVBUF_${vt}_${corner}_nldm_220122 \
                       OA_${vt}_${corner}_nldm_211120 SIMPLE_${vt}_${corner}_nldm_211120 \
                       SEQ_${vt}_${corner}_nldm_220123] {
      lappend libs $::kit_dir/lib/asap7sc7p5t_$part.lib
    }
  }
  lappend libs $::kit_dir/lib/$::macro_master.lib
  return $libs
}

proc kit_lefs {} {
  set lefs [list $::tech_lef]
  foreach vt $::vt_tags {
    lappend lefs $::kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs $::kit_dir/lef/$::macro_master.lef
  return $lefs
}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
set clock_period_ps  909
set abc_driver       BUFx2_ASAP7_75t_L
set abc_load_ff      3.898
set tie_high         {TIEHIx1_ASAP7_75t_L H}
set tie_low          {TIELOx1_ASAP7_75t_L L}
set pass_buffer      {BUFx2_ASAP7_75t_L A Y}

# Every plain flop must map to DFFHQNx1 to x3, whose scan twins are SDFHx1 to
# x3. DFFHQx4 and the negative-edge flops have none. Latches, clock gates and
# scan flops are never inferred.
set synth_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHLx* DLLx* SDF* ICG*}

# Units reported and kept as one module each until they are mapped
set units            {fbc_tile_former fbc_ref_fetch fbc_ref_decoder fbc_residual
                      fbc_mode_select fbc_packer fbc_writer fbc_regs fbc_apb_bridge}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set die_width        277.56
set die_height       138.78
set core_margin      2.16
set macro_halo       1.5
set channel_width    12.0
set pair_gap         3.0
set tier_gap         3.5
set port_band        14.0
set min_row_stack    14.0
set tap_distance     25

# Pin layers: vertical on the north edge, horizontal on the west edge
set north_pin_layer  M5
set west_pin_layer   M4
set pin_length       0.4

# The north-edge order is frozen with the abutting switch: west to east, each
# bus in ascending bit order
set north_order {
  m_ref_arid m_ref_araddr m_ref_arlen m_ref_arsize m_ref_arburst m_ref_arlock
  m_ref_arcache m_ref_arprot m_ref_arqos m_ref_arvalid m_ref_arready
  m_ref_rid m_ref_rdata m_ref_rresp m_ref_rlast m_ref_rvalid m_ref_rready
  s_axis_tdata s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser s_axis_tdest
  m_out_awid m_out_awaddr m_out_awlen m_out_awsize m_out_awburst m_out_awlock
  m_out_awcache m_out_awprot m_out_awqos m_out_awvalid m_out_awready
  m_out_wdata m_out_wstrb m_out_wlast m_out_wvalid m_out_wready
  m_out_bid m_out_bresp m_out_bvalid m_out_bready
}

# West edge, north to south: scan and clocks above, APB below near its bridge
set west_order {
  scan_in scan_en test_mode core_clk core_rst_n scan_out pclk presetn
  apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_pstrb
  apb_prdata apb_pready apb_pslverr irq
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_swap        {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_plain       {u_core_reset_sync.* u_apb_reset_sync.*}
set scan_chains      16
set scan_pclk_chain  15

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set supply_pin_layer M9
set supply_layers    {M8 M9}

# ------------------------------------------------------------------------------
# Placement and routing layers
# ------------------------------------------------------------------------------
set min_signal_layer M1
set max_signal_layer M7
set min_route_layer  M2
set min_clock_layer  M4
# Logic regions are sized for 60 to 65% local density once repair and the
# tree have added their cells, so global placement aims at the middle of that
set place_density    0.62
set dont_use         {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}

# The kit's delay cells are barred above but serve the hold repair. One HB4xp67 gives
# the delay of a string of small buffers on an SRAM input or a scan hop.
set hold_cells       {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
