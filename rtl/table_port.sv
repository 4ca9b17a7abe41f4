// ------------------------------------------------------------------
// table_port.sv  Table writes, read-back answers, config and counters
// ------------------------------------------------------------------

module table_port (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         core_hold,

  // Table writes
  input  logic         tw_valid,
  output logic         tw_ready,
  output logic         tw_busy,
  input  logic [12:0]  tw_addr,
  input  logic [31:0]  tw_data,

  // Read requests
  input  logic         rr_valid,
  output logic         rr_ready,
  input  logic [11:0]  rr_addr,
  input  logic [7:0]   rr_count,
  input  logic [7:0]   rr_tag,

  input  logic [6:0]   profile_busy,

  // MAP client
  output logic         tbl_map_req,
  output logic         tbl_map_we,
  output logic [9:0]   tbl_map_addr,
  output logic [31:0]  tbl_map_wdata,
  input  logic         tbl_map_gnt,
  input  logic         tbl_map_rvalid,
  input  logic [31:0]  tbl_map_rdata,

  // Answer words to the return FIFO
  output logic         answer_valid,
  output logic [32:0]  answer_data,
  input  logic [3:0]   answer_free,

  // Status events
  input  logic         ev_note_header,
  input  logic         ev_note_length,
  input  logic         ev_bad_grant,
  input  logic         ev_underrun,
  input  logic         ev_strobe_overrun,

  // Configuration
  output logic [5:0]   cfg_sym_count,
  output logic [8:0]   cfg_ms_count,
  output logic [63:0]  cfg_pilot_cols,
  output logic [255:0] cfg_pilot_syms
);

  typedef enum logic [1:0] {
    AN_IDLE    = 2'd0,
    AN_HEADER  = 2'd1,
    AN_DATA    = 2'd2,
    AN_TRAILER = 2'd3
  } answer_state_t;

  localparam logic [12:0] ADDR_GEOMETRY = 13'h400;
  localparam logic [12:0] ADDR_NOTES    = 13'h420;
  localparam logic [12:0] ADDR_ERRORS   = 13'h421;
  localparam logic [12:0] ADDR_PHY      = 13'h422;

  // Geometry reset: K = 8, M = 128
  localparam logic [5:0] RESET_SYMBOLS   = 6'd8;
  localparam logic [7:0] RESET_MINISLOTS = 8'd127;

  // ----------------------------------------------------------------
  // Configuration and counters
  // ----------------------------------------------------------------

  logic [5:0]  symbols_q;
  logic [7:0]  minislots_m1_q;
  logic [8:0]  minislots_q;
  logic [7:0]  pilot_cols_q [8];
  logic [31:0] pilot_syms_q [8];

  logic [15:0] count_note_header_q;
  logic [15:0] count_note_length_q;
  logic [15:0] count_bad_grant_q;
  logic [15:0] count_table_error_q;
  logic [15:0] count_underrun_q;
  logic [15:0] count_overrun_q;

  assign cfg_sym_count = symbols_q;
  assign cfg_ms_count  = minislots_q;

  always_comb begin
    for (int pattern = 0; pattern < 8; pattern++) begin
      cfg_pilot_cols[pattern*8 +: 8]   = pilot_cols_q[pattern];
      cfg_pilot_syms[pattern*32 +: 32] = pilot_syms_q[pattern];
    end
  end

  // ----------------------------------------------------------------
  // Write stage
  // ----------------------------------------------------------------

  logic        write_valid_q;
  logic [12:0] write_addr_q;
  logic [31:0] write_data_q;

  logic        write_is_map;
  logic        write_is_geometry;
  logic        write_is_pilot;
  logic [2:0]  write_profile;
  logic        write_profile_busy;
  logic        any_busy;
  logic [14:0] geometry_product;
  logic        geometry_ok;
  logic        write_map_request;
  logic        write_done;
  logic        write_error;
  logic        apply_geometry;
  logic        apply_pilot;
  logic        answer_idle;

  assign write_is_map       = (write_addr_q[12:10] == 3'd0);
  assign write_is_geometry  = (write_addr_q == ADDR_GEOMETRY);
  assign write_is_pilot     = (write_addr_q[12:4] == 9'h041);
  assign write_profile      = write_addr_q[9:7];
  assign any_busy           = |profile_busy;

  // Slot 7 is the general table, which no grant uses
  assign write_profile_busy = (write_profile != 3'd7) & profile_busy[write_profile];

  // K in 1..32 and M*K at most 1024
  assign geometry_product = 15'({1'b0, write_data_q[15:8]} + 9'd1) * 15'(write_data_q[5:0]);
  assign geometry_ok      = (write_data_q[5:0] != 6'd0)
                          & (write_data_q[5:0] <= 6'd32)
                          & (geometry_product <= 15'd1024);

  assign write_map_request = write_valid_q & write_is_map & ~write_profile_busy & ~core_hold;
  assign apply_geometry    = write_valid_q & write_is_geometry & ~any_busy & geometry_ok & ~core_hold;
  assign apply_pilot       = write_valid_q & write_is_pilot & ~any_busy & ~core_hold;

  always_comb begin
    write_done  = 1'b0;
    write_error = 1'b0;
    if (write_valid_q && !core_hold) begin
      if (write_is_map) begin
        write_done  = tbl_map_gnt | write_profile_busy;
        write_error = write_profile_busy;
      end else begin
        write_done  = 1'b1;
        write_error = ~apply_geometry & ~apply_pilot;
      end
    end
  end

  // Writes wait for the answer in progress, so a read sees the table as it
  // was when it was requested.
  assign tw_ready = ~write_valid_q & answer_idle & ~core_hold;
  assign tw_busy  = write_valid_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_valid_q <= 1'b0;
    end else if (core_hold || write_done) begin
      write_valid_q <= 1'b0;
    end else if (tw_valid && tw_ready) begin
      write_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (tw_valid && tw_ready) begin
      write_addr_q <= tw_addr;
      write_data_q <= tw_data;
    end
  end

  // Configuration registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      symbols_q      <= RESET_SYMBOLS;
      minislots_m1_q <= RESET_MINISLOTS;
      minislots_q    <= {1'b0, RESET_MINISLOTS} + 9'd1;
      for (int pattern = 0; pattern < 8; pattern++) begin
        pilot_cols_q[pattern] <= '0;
        pilot_syms_q[pattern] <= '0;
      end
    end else begin
      if (apply_geometry) begin
        symbols_q      <= write_data_q[5:0];
        minislots_m1_q <= write_data_q[15:8];
        minislots_q    <= {1'b0, write_data_q[15:8]} + 9'd1;
      end
      if (apply_pilot && !write_addr_q[0]) begin
        pilot_cols_q[write_addr_q[3:1]] <= write_data_q[7:0];
      end
      if (apply_pilot && write_addr_q[0]) begin
        pilot_syms_q[write_addr_q[3:1]] <= write_data_q;
      end
    end
  end

  // Status counters, 16 bits, wrapping
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count_note_header_q <= '0;
      count_note_length_q <= '0;
      count_bad_grant_q   <= '0;
      count_table_error_q <= '0;
      count_underrun_q    <= '0;
      count_overrun_q     <= '0;
    end else begin
      count_note_header_q <= count_note_header_q + {15'd0, ev_note_header};
      count_note_length_q <= count_note_length_q + {15'd0, ev_note_length};
      count_bad_grant_q   <= count_bad_grant_q + {15'd0, ev_bad_grant};
      count_table_error_q <= count_table_error_q + {15'd0, write_error};
      count_underrun_q    <= count_underrun_q + {15'd0, ev_underrun};
      count_overrun_q     <= count_overrun_q + {15'd0, ev_strobe_overrun};
    end
  end

  // ----------------------------------------------------------------
  // Read-back answers
  // ----------------------------------------------------------------

  answer_state_t answer_state_q;
  logic [12:0]   read_addr_q;
  logic [7:0]    read_left_q;
  logic [7:0]    read_count_q;
  logic [7:0]    read_tag_q;

  logic          read_is_map;
  logic          read_map_request;
  logic          credit_ok;
  logic          issue;
  logic [31:0]   issue_word;
  logic          issue_last;
  logic [31:0]   register_word;
  logic [1:0]    in_flight;

  logic [2:0]    stage_valid_q;
  logic [2:0]    stage_last_q;
  logic [31:0]   stage_word_q [3];

  assign answer_idle = (answer_state_q == AN_IDLE);
  assign rr_ready    = answer_idle & ~write_valid_q & ~core_hold;
  assign read_is_map = (read_addr_q[12:10] == 3'd0);

  // Words issued but not yet in the FIFO hold a credit each
  assign in_flight = 2'(stage_valid_q[0]) + 2'(stage_valid_q[1]) + 2'(stage_valid_q[2]);
  assign credit_ok = ({2'b00, in_flight} < answer_free);

  assign read_map_request = (answer_state_q == AN_DATA) & read_is_map & credit_ok & ~core_hold;

  // Register space
  always_comb begin
    register_word = '0;
    if (read_addr_q == ADDR_GEOMETRY) begin
      register_word = {16'd0, minislots_m1_q, 2'd0, symbols_q};
    end else if (read_addr_q[12:4] == 9'h041) begin
      if (read_addr_q[0]) begin
        register_word = pilot_syms_q[read_addr_q[3:1]];
      end else begin
        register_word = {24'd0, pilot_cols_q[read_addr_q[3:1]]};
      end
    end else if (read_addr_q == ADDR_NOTES) begin
      register_word = {count_note_length_q, count_note_header_q};
    end else if (read_addr_q == ADDR_ERRORS) begin
      register_word = {count_table_error_q, count_bad_grant_q};
    end else if (read_addr_q == ADDR_PHY) begin
      register_word = {count_overrun_q, count_underrun_q};
    end
  end

  always_comb begin
    issue      = 1'b0;
    issue_word = register_word;
    issue_last = 1'b0;
    case (answer_state_q)
      AN_HEADER: begin
        issue      = credit_ok;
        issue_word = {4'h4, 4'h0, read_tag_q, 8'd0, read_count_q} + 32'd2;
      end
      AN_DATA: begin
        issue = read_is_map ? tbl_map_gnt : credit_ok;
      end
      AN_TRAILER: begin
        issue      = credit_ok;
        issue_word = {16'd0, 8'd0, read_count_q} + 32'd1;
        issue_last = 1'b1;
      end
      default: begin
      end
    endcase
    if (core_hold) begin
      issue = 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      answer_state_q <= AN_IDLE;
      read_addr_q    <= '0;
      read_left_q    <= '0;
      read_count_q   <= '0;
      read_tag_q     <= '0;
    end else if (core_hold) begin
      answer_state_q <= AN_IDLE;
    end else begin
      case (answer_state_q)
        AN_IDLE: begin
          if (rr_valid) begin
            answer_state_q <= AN_HEADER;
            read_addr_q    <= {1'b0, rr_addr};
            read_left_q    <= rr_count;
            read_count_q   <= rr_count;
            read_tag_q     <= rr_tag;
          end
        end
        AN_HEADER: begin
          if (issue) begin
            answer_state_q <= AN_DATA;
          end
        end
        AN_DATA: begin
          if (issue) begin
            read_addr_q <= read_addr_q + 13'd1;
            read_left_q <= read_left_q - 8'd1;
            if (read_left_q == 8'd0) begin
              answer_state_q <= AN_TRAILER;
            end
          end
        end
        default: begin
          if (issue) begin
            answer_state_q <= AN_IDLE;
          end
        end
      endcase
    end
  end

  // Fixed three-cycle pipeline matching the MAP read latency
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_valid_q <= '0;
      stage_last_q  <= '0;
    end else if (core_hold) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[1:0], issue};
      stage_last_q  <= {stage_last_q[1:0], issue_last};
    end
  end

  always_ff @(posedge clk_core) begin
    stage_word_q[0] <= issue_word;
    stage_word_q[1] <= stage_word_q[0];
    stage_word_q[2] <= stage_word_q[1];
  end

  assign answer_valid = stage_valid_q[2] & ~core_hold;
  assign answer_data  = {stage_last_q[2], tbl_map_rvalid ? tbl_map_rdata : stage_word_q[2]};

  // ----------------------------------------------------------------
  // MAP client
  // ----------------------------------------------------------------

  // Writes and answers never overlap: each waits for the other to finish
  assign tbl_map_req   = write_map_request | read_map_request;
  assign tbl_map_we    = write_map_request;
  assign tbl_map_addr  = write_map_request ? write_addr_q[9:0] : read_addr_q[9:0];
  assign tbl_map_wdata = write_data_q;

endmodule
