// ------------------------------------------------------------------
// front_end.sv  MAC interface, dispatcher, tables and resets
// ------------------------------------------------------------------

module front_end (
  input  logic          clk_mac,
  input  logic          clk_core,
  input  logic          rst_mac_n,
  input  logic          rst_core_n,
  input  logic          test_mode,
  input  logic          mbist_hold,

  // MAC streams
  input  logic [31:0]   mac_in_tdata,
  input  logic          mac_in_tvalid,
  input  logic          mac_in_tlast,
  output logic          mac_in_tready,
  output logic [31:0]   mac_out_tdata,
  output logic          mac_out_tvalid,
  output logic          mac_out_tlast,
  input  logic          mac_out_tready,

  // Domain resets
  // SRAM input registers take these resets synchronously, all other flops
  // asynchronously; both are released on the clock edge.
  /* verilator lint_off SYNCASYNCNET */
  output logic          rst_mac_n_sync,
  output logic          rst_core_n_sync,
  output logic          rst_core_func_n,
  /* verilator lint_on SYNCASYNCNET */

  // ING SRAM
  output logic          ing_a_men,
  output logic          ing_a_wen,
  output logic [8:0]    ing_a_addr,
  output logic [31:0]   ing_a_din,
  output logic          ing_b_men,
  output logic          ing_b_ren,
  output logic [8:0]    ing_b_addr,
  input  logic [31:0]   ing_q,

  // MAP SRAMs
  output logic [3:0]    map_men,
  output logic [3:0]    map_wen,
  output logic [3:0]    map_ren,
  output logic [31:0]   map_addr,
  output logic [127:0]  map_din,
  input  logic [127:0]  map_q,

  // MAP clients
  input  logic          ilv_map_req,
  input  logic [9:0]    ilv_map_addr,
  output logic          ilv_map_gnt,
  output logic          ilv_map_rvalid,
  output logic [31:0]   ilv_map_rdata,
  input  logic          ldr_map_req,
  input  logic [9:0]    ldr_map_addr,
  output logic          ldr_map_gnt,
  output logic          ldr_map_rvalid,
  output logic [31:0]   ldr_map_rdata,
  input  logic          frm_map_req,
  input  logic [9:0]    frm_map_addr,
  output logic          frm_map_gnt,
  output logic          frm_map_rvalid,
  output logic [31:0]   frm_map_rdata,

  // Grants to the framer
  output logic          gd_valid,
  input  logic          gd_ready,
  output logic [7:0]    gd_start,
  output logic [8:0]    gd_count,
  output logic [2:0]    gd_profile,
  output logic          gd_frame_end,
  output logic          bw_valid,
  input  logic          bw_ready,
  output logic [31:0]   bw_data,
  output logic          bw_last,
  output logic          disp_cut,

  // Configuration
  output logic [5:0]    cfg_sym_count,
  output logic [8:0]    cfg_ms_count,
  output logic [63:0]   cfg_pilot_cols,
  output logic [255:0]  cfg_pilot_syms,

  // Busy profiles and events
  input  logic [6:0]    profile_busy_ext,
  input  logic          ev_underrun,
  input  logic          ev_strobe_overrun
);

  logic        core_func_pin_n;

  logic        core_pending;
  logic        core_source_clear;
  logic        mac_flush_from_core;
  logic        mac_flush_from_core_early;
  logic        core_flush_from_mac_early;
  logic        mac_pending;
  logic        mac_source_clear;
  logic        core_flush_from_mac;

  logic        mac_hold;
  logic        mac_port_rst_n;
  logic        mac_hold_early;
  logic        mac_clear;
  logic        core_hold;
  logic        core_clear;

  logic        ingress_write_valid;
  logic        ingress_write_ready;
  logic [31:0] ingress_write_data;
  logic        ingress_read_valid;
  logic        ingress_read_ready;
  logic [31:0] ingress_read_data;

  logic        tw_valid;
  logic        tw_ready;
  logic        tw_busy;
  logic [12:0] tw_addr;
  logic [31:0] tw_data;
  logic        rr_valid;
  logic        rr_ready;
  logic [11:0] rr_addr;
  logic [7:0]  rr_count;
  logic [7:0]  rr_tag;

  logic [6:0]  own_busy;
  logic [6:0]  profile_busy;
  logic        ev_note_header;
  logic        ev_note_length;
  logic        ev_bad_grant;

  logic        tbl_map_req;
  logic        tbl_map_we;
  logic [9:0]  tbl_map_addr;
  logic [31:0] tbl_map_wdata;
  logic        tbl_map_gnt;
  logic        tbl_map_rvalid;
  logic [31:0] tbl_map_rdata;

  logic        answer_valid;
  logic [32:0] answer_data;
  logic [3:0]  answer_free;
  logic        return_valid;
  logic        return_ready;
  logic [32:0] return_data;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  reset_sync u_reset_mac (
    .clk       (clk_mac),
    .rst_pin_n (rst_mac_n),
    .test_mode (test_mode),
    .rst_n     (rst_mac_n_sync)
  );

  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (rst_core_n_sync)
  );

  // MBIST holds the core like its reset pin; scan sees the pin alone
  assign core_func_pin_n = rst_core_n & ~(mbist_hold & ~test_mode);

  reset_sync u_reset_core_func (
    .clk       (clk_core),
    .rst_pin_n (core_func_pin_n),
    .test_mode (test_mode),
    .rst_n     (rst_core_func_n)
  );

  // ----------------------------------------------------------------
  // Flush bridges
  // ----------------------------------------------------------------

  domain_flush u_flush_from_core (
    .clk_source       (clk_core),
    .rst_source_n     (rst_core_func_n),
    .source_pending   (core_pending),
    .source_clear     (core_source_clear),
    .clk_dest         (clk_mac),
    .rst_dest_n       (rst_mac_n_sync),
    .dest_flush       (mac_flush_from_core),
    .dest_flush_early (mac_flush_from_core_early)
  );

  domain_flush u_flush_from_mac (
    .clk_source       (clk_mac),
    .rst_source_n     (rst_mac_n_sync),
    .source_pending   (mac_pending),
    .source_clear     (mac_source_clear),
    .clk_dest         (clk_core),
    .rst_dest_n       (rst_core_func_n),
    .dest_flush       (core_flush_from_mac),
    .dest_flush_early (core_flush_from_mac_early)
  );

  assign mac_hold       = mac_pending | mac_flush_from_core;
  assign mac_hold_early = mac_pending | mac_flush_from_core_early;
  assign mac_clear  = mac_source_clear | mac_flush_from_core;
  assign core_hold  = core_pending | core_flush_from_mac;
  assign core_clear = core_source_clear | core_flush_from_mac;

  // West port registers see the pin reset at once; the MAC is in reset too
  assign mac_port_rst_n = rst_mac_n & rst_mac_n_sync;

  // ----------------------------------------------------------------
  // Ingress path
  // ----------------------------------------------------------------

  mac_rx u_mac_rx (
    .clk_mac        (clk_mac),
    .rst_mac_n      (rst_mac_n_sync),
    .port_rst_n     (mac_port_rst_n),
    .mac_hold       (mac_hold),
    .mac_hold_early (mac_hold_early),
    .mac_in_tdata   (mac_in_tdata),
    .mac_in_tvalid  (mac_in_tvalid),
    .mac_in_tlast   (mac_in_tlast),
    .mac_in_tready  (mac_in_tready),
    .write_valid    (ingress_write_valid),
    .write_ready    (ingress_write_ready),
    .write_data     (ingress_write_data)
  );

  ingress_fifo u_ingress_fifo (
    .clk_mac     (clk_mac),
    .rst_mac_n   (rst_mac_n_sync),
    .mac_hold    (mac_hold),
    .mac_clear   (mac_clear),
    .write_valid (ingress_write_valid),
    .write_ready (ingress_write_ready),
    .write_data  (ingress_write_data),
    .ing_a_men   (ing_a_men),
    .ing_a_wen   (ing_a_wen),
    .ing_a_addr  (ing_a_addr),
    .ing_a_din   (ing_a_din),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_func_n),
    .core_hold   (core_hold),
    .core_clear  (core_clear),
    .read_valid  (ingress_read_valid),
    .read_ready  (ingress_read_ready),
    .read_data   (ingress_read_data),
    .ing_b_men   (ing_b_men),
    .ing_b_ren   (ing_b_ren),
    .ing_b_addr  (ing_b_addr),
    .ing_q       (ing_q)
  );

  dispatcher u_dispatcher (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_func_n),
    .core_hold       (core_hold),
    .mac_flush       (core_flush_from_mac),
    .mac_flush_early (core_flush_from_mac_early),
    .read_valid      (ingress_read_valid),
    .read_ready      (ingress_read_ready),
    .read_data       (ingress_read_data),
    .cfg_ms_count    (cfg_ms_count),
    .gd_valid        (gd_valid),
    .gd_ready        (gd_ready),
    .gd_start        (gd_start),
    .gd_count        (gd_count),
    .gd_profile      (gd_profile),
    .gd_frame_end    (gd_frame_end),
    .bw_valid        (bw_valid),
    .bw_ready        (bw_ready),
    .bw_data         (bw_data),
    .bw_last         (bw_last),
    .disp_cut        (disp_cut),
    .own_busy        (own_busy),
    .tw_valid        (tw_valid),
    .tw_ready        (tw_ready),
    .tw_busy         (tw_busy),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data),
    .rr_valid        (rr_valid),
    .rr_ready        (rr_ready),
    .rr_addr         (rr_addr),
    .rr_count        (rr_count),
    .rr_tag          (rr_tag),
    .ev_note_header  (ev_note_header),
    .ev_note_length  (ev_note_length),
    .ev_bad_grant    (ev_bad_grant)
  );

  // ----------------------------------------------------------------
  // Tables and read-back
  // ----------------------------------------------------------------

  assign profile_busy = profile_busy_ext | own_busy;

  table_port u_table_port (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_func_n),
    .core_hold         (core_hold),
    .tw_valid          (tw_valid),
    .tw_ready          (tw_ready),
    .tw_busy           (tw_busy),
    .tw_addr           (tw_addr),
    .tw_data           (tw_data),
    .rr_valid          (rr_valid),
    .rr_ready          (rr_ready),
    .rr_addr           (rr_addr),
    .rr_count          (rr_count),
    .rr_tag            (rr_tag),
    .profile_busy      (profile_busy),
    .tbl_map_req       (tbl_map_req),
    .tbl_map_we        (tbl_map_we),
    .tbl_map_addr      (tbl_map_addr),
    .tbl_map_wdata     (tbl_map_wdata),
    .tbl_map_gnt       (tbl_map_gnt),
    .tbl_map_rvalid    (tbl_map_rvalid),
    .tbl_map_rdata     (tbl_map_rdata),
    .answer_valid      (answer_valid),
    .answer_data       (answer_data),
    .answer_free       (answer_free),
    .ev_note_header    (ev_note_header),
    .ev_note_length    (ev_note_length),
    .ev_bad_grant      (ev_bad_grant),
    .ev_underrun       (ev_underrun),
    .ev_strobe_overrun (ev_strobe_overrun),
    .cfg_sym_count     (cfg_sym_count),
    .cfg_ms_count      (cfg_ms_count),
    .cfg_pilot_cols    (cfg_pilot_cols),
    .cfg_pilot_syms    (cfg_pilot_syms)
  );

  map_arbiter u_map_arbiter (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_func_n),
    .ilv_map_req    (ilv_map_req),
    .ilv_map_addr   (ilv_map_addr),
    .ilv_map_gnt    (ilv_map_gnt),
    .ilv_map_rvalid (ilv_map_rvalid),
    .ilv_map_rdata  (ilv_map_rdata),
    .ldr_map_req    (ldr_map_req),
    .ldr_map_addr   (ldr_map_addr),
    .ldr_map_gnt    (ldr_map_gnt),
    .ldr_map_rvalid (ldr_map_rvalid),
    .ldr_map_rdata  (ldr_map_rdata),
    .frm_map_req    (frm_map_req),
    .frm_map_addr   (frm_map_addr),
    .frm_map_gnt    (frm_map_gnt),
    .frm_map_rvalid (frm_map_rvalid),
    .frm_map_rdata  (frm_map_rdata),
    .tbl_map_req    (tbl_map_req),
    .tbl_map_we     (tbl_map_we),
    .tbl_map_addr   (tbl_map_addr),
    .tbl_map_wdata  (tbl_map_wdata),
    .tbl_map_gnt    (tbl_map_gnt),
    .tbl_map_rvalid (tbl_map_rvalid),
    .tbl_map_rdata  (tbl_map_rdata),
    .map_men        (map_men),
    .map_wen        (map_wen),
    .map_ren        (map_ren),
    .map_addr       (map_addr),
    .map_din        (map_din),
    .map_q          (map_q)
  );

  return_fifo #(
    .WIDTH (33),
    .DEPTH (8)
  ) u_return_fifo (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_func_n),
    .core_hold  (core_hold),
    .core_clear (core_clear),
    .in_valid   (answer_valid),
    .in_data    (answer_data),
    .free       (answer_free),
    .clk_mac    (clk_mac),
    .rst_mac_n  (rst_mac_n_sync),
    .mac_hold   (mac_hold),
    .mac_clear  (mac_clear),
    .out_valid  (return_valid),
    .out_ready  (return_ready),
    .out_data   (return_data)
  );

  // ----------------------------------------------------------------
  // Return path
  // ----------------------------------------------------------------

  mac_tx u_mac_tx (
    .clk_mac        (clk_mac),
    .rst_mac_n      (rst_mac_n_sync),
    .port_rst_n     (mac_port_rst_n),
    .mac_hold       (mac_hold),
    .core_cut       (mac_flush_from_core),
    .fifo_valid     (return_valid),
    .fifo_ready     (return_ready),
    .fifo_data      (return_data),
    .mac_out_tdata  (mac_out_tdata),
    .mac_out_tvalid (mac_out_tvalid),
    .mac_out_tlast  (mac_out_tlast),
    .mac_out_tready (mac_out_tready)
  );

endmodule
