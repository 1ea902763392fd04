# ============================================================================
# filelist.f  Design sources of the board image in compile order
# ============================================================================

# ---- Clock-domain crossings ---------------------------------------------------
rtl/cdc/cdc_sync.sv
rtl/cdc/cdc_reset.sv
rtl/cdc/cdc_reset_pair.sv
rtl/cdc/cdc_pulse.sv
rtl/cdc/cdc_fifo.sv

# ---- I/O cells and clocks -------------------------------------------------------
rtl/io/clocks.sv
rtl/io/link_rx_phy.sv
rtl/io/out_link_phy.sv
rtl/io/rgmii_phy.sv
rtl/io/mdio_pad.sv
rtl/io/flash_clock.sv
rtl/slice_cells.sv

# ---- Resets and event timing ------------------------------------------------------
rtl/reset_ctrl.sv
rtl/event_timing.sv

# ---- Link receivers ---------------------------------------------------------------
rtl/link_lane.sv
rtl/link_deskew.sv
rtl/link_crc.sv
rtl/link_deframer.sv
rtl/link_verdict.sv
rtl/link_receiver.sv

# ---- Decoders, candidate store and MET -------------------------------------------
rtl/track_decoder.sv
rtl/candidate_store.sv
rtl/met_accumulator.sv

# ---- Pair engines -----------------------------------------------------------------
rtl/isqrt.sv
rtl/delay_ram.sv
rtl/pair_math.sv
rtl/pair_engine.sv

# ---- Vote grid, clustering and vertex details -------------------------------------
rtl/admission_mux.sv
rtl/admission_queue.sv
rtl/vote_admission.sv
rtl/grid_bank.sv
rtl/vote_grid.sv
rtl/cluster.sv
rtl/vertex_detail.sv

# ---- Event builder and output link ------------------------------------------------
rtl/event_builder.sv
rtl/output_link.sv

# ---- Management -------------------------------------------------------------------
rtl/mgmt_mac.sv
rtl/mgmt_udp.sv
rtl/regproto_engine.sv
rtl/mgmt_settings.sv
rtl/mgmt_counters.sv
rtl/mgmt_spy.sv
rtl/mgmt_mdio.sv
rtl/mgmt_flash.sv
rtl/mgmt_regs.sv
rtl/mgmt_core.sv
rtl/mgmt_top.sv

# ---- Top level --------------------------------------------------------------------
rtl/l1vtx_top.sv
