rtl/slm_pkg.sv
rtl/common/crc32_pkg.sv
rtl/sbuf/sbuf_pkg.sv
rtl/ctrl/ctrl_pkg.sv
rtl/common/cdc_count.sv
rtl/common/ebr_sdp.sv
rtl/common/cdc_fifo.sv
rtl/common/cdc_handshake.sv
rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
rtl/ctrl/ctrl_pix_agent.sv
rtl/ctrl/ctrl_rx_agent.sv
rtl/ctrl/ctrl_sram_agent.sv
rtl/ctrl/ctrl_tx_agent.sv
rtl/ctrl/reg_file.sv
rtl/ctrl/rx_clock_monitor.sv
rtl/ctrl/seq.sv
rtl/ctrl/slm_ctrl.sv
rtl/ctrl/spi_slave.sv
rtl/ctrl/yaw_calc.sv
rtl/lane/coord_gen.sv
rtl/lane/dose_halftone.sv
rtl/lane/halftone_levels.sv
rtl/lane/halftone_pick.sv
rtl/lane/interp.sv
rtl/lane/lane.sv
rtl/lane/lane_array.sv
rtl/out/frame_asm.sv
rtl/out/out_enc8b10b.sv
rtl/out/out_gearbox.sv
rtl/out/out_link.sv
rtl/rx/rx_align.sv
rtl/rx/rx_dec8b10b.sv
rtl/rx/rx_deframe.sv
rtl/rx/rx_deskew.sv
rtl/rx/rx_link.sv
rtl/sbuf/sbuf_check.sv
rtl/sbuf/sbuf_ctrl.sv
rtl/sbuf/sbuf_rows.sv
rtl/sbuf/sbuf_rx.sv
rtl/slm_core.sv
rtl/slm_top.sv
