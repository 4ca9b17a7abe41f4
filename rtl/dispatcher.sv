// ------------------------------------------------------------------
// dispatcher.sv  Ingress packet parser and grant validation
// ------------------------------------------------------------------

module dispatcher (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_hold,
  input  logic        mac_flush,
  input  logic        mac_flush_early,

  // Ingress words
  input  logic        read_valid,
  output logic        read_ready,
  input  logic [31:0] read_data,

  input  logic [8:0]  cfg_ms_count,

  // Grant descriptors
  output logic        gd_valid,
  input  logic        gd_ready,
  output logic [7:0]  gd_start,
  output logic [8:0]  gd_count,
  output logic [2:0]  gd_profile,
  output logic        gd_frame_end,

  // Burst words
  output logic        bw_valid,
  input  logic        bw_ready,
  output logic [31:0] bw_data,
  output logic        bw_last,
  output logic        disp_cut,

  output logic [6:0]  own_busy,

  // Table writes
  output logic        tw_valid,
  input  logic        tw_ready,
  input  logic        tw_busy,
  output logic [12:0] tw_addr,
  output logic [31:0] tw_data,

  // Read requests
  output logic        rr_valid,
  input  logic        rr_ready,
  output logic [11:0] rr_addr,
  output logic [7:0]  rr_count,
  output logic [7:0]  rr_tag,

  // Status events
  output logic        ev_note_header,
  output logic        ev_note_length,
  output logic        ev_bad_grant
);

  typedef enum logic [3:0] {
    ST_HEADER  = 4'd0,
    ST_DESC    = 4'd1,
    ST_CHECK   = 4'd2,
    ST_OFFER   = 4'd3,
    ST_BURST   = 4'd4,
    ST_SKIP    = 4'd5,
    ST_TW_ADDR = 4'd6,
    ST_TW_DATA = 4'd7,
    ST_RR      = 4'd8,
    ST_TW_WAIT = 4'd9
  } state_t;

  localparam logic [3:0] TYPE_GRANT = 4'd1;
  localparam logic [3:0] TYPE_WRITE = 4'd2;
  localparam logic [3:0] TYPE_READ  = 4'd3;
  localparam logic [3:0] TYPE_NOTE  = 4'd15;

  state_t      state_q;
  state_t      state_next;
  logic [15:0] remaining_q;
  logic [15:0] remaining_next;
  logic        remaining_one;
  logic [7:0]  tag_q;
  logic [12:0] table_addr_q;
  logic [12:0] table_addr_next;

  logic [7:0]  desc_start_q;
  logic [7:0]  desc_count_q;
  logic [2:0]  desc_profile_q;
  logic        desc_frame_end_q;

  logic [8:0]  next_free_q;
  logic [3:0]  grants_q;
  logic [8:0]  grant_end_q;
  logic [8:0]  grant_last;
  logic        grant_ok;

  logic        gd_valid_q;
  logic [8:0]  gd_count_q;
  logic        gd_frame_end_q;

  logic        mac_flush_q;
  logic        cut_q;
  logic        note_header_q;
  logic        note_length_q;
  logic        bad_grant_q;

  logic        header_note;
  logic        header_read;
  logic        check_pass;
  logic        check_fail;
  logic        offer_taken;
  logic        flush_start;

  assign remaining_one = (remaining_q == 16'd1);

  // ----------------------------------------------------------------
  // Packet parser
  // ----------------------------------------------------------------

  always_comb begin
    state_next      = state_q;
    remaining_next  = remaining_q;
    table_addr_next = table_addr_q;
    read_ready      = 1'b0;
    bw_valid        = 1'b0;
    bw_data         = read_data;
    bw_last         = remaining_one;
    tw_valid        = 1'b0;
    rr_valid        = 1'b0;
    header_note     = 1'b0;
    header_read     = 1'b0;

    case (state_q)
      ST_HEADER: begin
        read_ready = 1'b1;
        if (read_valid) begin
          remaining_next = read_data[15:0] - 16'd1;
          case (read_data[31:28])
            TYPE_GRANT: begin
              state_next = ST_DESC;
            end
            TYPE_WRITE: begin
              state_next = ST_TW_ADDR;
            end
            TYPE_READ: begin
              header_read = 1'b1;
              state_next  = ST_RR;
            end
            TYPE_NOTE: begin
              header_note = 1'b1;
            end
            default: begin
            end
          endcase
        end
      end

      ST_DESC: begin
        read_ready = 1'b1;
        if (read_valid) begin
          state_next = ST_CHECK;
        end
      end

      ST_CHECK: begin
        if (grant_ok) begin
          state_next = ST_OFFER;
        end else if (remaining_q == 16'd0) begin
          state_next = ST_HEADER;
        end else begin
          state_next = ST_SKIP;
        end
      end

      ST_OFFER: begin
        if (gd_ready) begin
          state_next = ST_BURST;
        end
      end

      // A descriptor without burst words still ends with one zero word
      // marked last, so the framer always sees bw_last.
      ST_BURST: begin
        if (remaining_q == 16'd0) begin
          bw_valid = 1'b1;
          bw_data  = 32'h0000_0000;
          bw_last  = 1'b1;
          if (bw_ready) begin
            state_next = ST_HEADER;
          end
        end else begin
          bw_valid   = read_valid;
          read_ready = bw_ready;
          if (read_valid && bw_ready) begin
            remaining_next = remaining_q - 16'd1;
            if (remaining_one) begin
              state_next = ST_HEADER;
            end
          end
        end
      end

      ST_SKIP: begin
        read_ready = 1'b1;
        if (read_valid) begin
          remaining_next = remaining_q - 16'd1;
          if (remaining_one) begin
            state_next = ST_HEADER;
          end
        end
      end

      ST_TW_ADDR: begin
        read_ready = 1'b1;
        if (read_valid) begin
          table_addr_next = {1'b0, read_data[11:0]};
          state_next      = ST_TW_DATA;
        end
      end

      ST_TW_DATA: begin
        tw_valid   = read_valid;
        read_ready = tw_ready;
        if (read_valid && tw_ready) begin
          remaining_next  = remaining_q - 16'd1;
          table_addr_next = table_addr_q + 13'd1;
          if (remaining_one) begin
            state_next = ST_TW_WAIT;
          end
        end
      end

      // The last word may still wait for its MAP SRAM. A grant taken now
      // could mark its profile in use and so drop that word.
      ST_TW_WAIT: begin
        if (!tw_busy) begin
          state_next = ST_HEADER;
        end
      end

      ST_RR: begin
        rr_valid   = read_valid;
        read_ready = rr_ready;
        if (read_valid && rr_ready) begin
          state_next = ST_HEADER;
        end
      end

      default: begin
        state_next = ST_HEADER;
      end
    endcase

    if (core_hold) begin
      state_next = ST_HEADER;
      read_ready  = 1'b0;
      bw_valid    = 1'b0;
      tw_valid    = 1'b0;
      rr_valid    = 1'b0;
      header_note = 1'b0;
      header_read = 1'b0;
    end
  end

  assign tw_addr  = table_addr_q;
  assign tw_data  = read_data;
  assign rr_addr  = read_data[11:0];
  assign rr_count = read_data[23:16];
  assign rr_tag   = tag_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state_q      <= ST_HEADER;
      remaining_q  <= '0;
      table_addr_q <= '0;
      tag_q        <= '0;
    end else begin
      state_q      <= state_next;
      remaining_q  <= remaining_next;
      table_addr_q <= table_addr_next;
      if (header_read) begin
        tag_q <= read_data[23:16];
      end
    end
  end

  // ----------------------------------------------------------------
  // Grant validation
  // ----------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      desc_start_q     <= '0;
      desc_count_q     <= '0;
      desc_profile_q   <= '0;
      desc_frame_end_q <= 1'b0;
    end else if ((state_q == ST_DESC) && read_valid && !core_hold) begin
      desc_start_q     <= read_data[7:0];
      desc_count_q     <= read_data[15:8];
      desc_profile_q   <= read_data[18:16];
      desc_frame_end_q <= read_data[24];
    end
  end

  // Ascending and inside the frame: S >= next free, S + count <= M
  assign grant_last = {1'b0, desc_start_q} + {1'b0, desc_count_q};
  assign grant_ok   = (desc_profile_q != 3'd7)
                    & (grant_last < cfg_ms_count)
                    & ({1'b0, desc_start_q} >= next_free_q);

  assign check_pass  = (state_q == ST_CHECK) & grant_ok & ~core_hold;
  assign check_fail  = (state_q == ST_CHECK) & ~grant_ok & ~core_hold;
  assign offer_taken = gd_valid_q & gd_ready;
  assign flush_start = mac_flush & ~mac_flush_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gd_valid_q     <= 1'b0;
      gd_count_q     <= '0;
      gd_frame_end_q <= 1'b0;
      grant_end_q    <= '0;
    end else begin
      // The early flush withdraws the offer before the hold begins
      if (core_hold || mac_flush_early || offer_taken) begin
        gd_valid_q <= 1'b0;
      end else if (check_pass) begin
        gd_valid_q <= 1'b1;
      end

      // The 16th grant of a frame closes it
      if (check_pass) begin
        gd_count_q     <= {1'b0, desc_count_q} + 9'd1;
        gd_frame_end_q <= desc_frame_end_q | (grants_q == 4'd15);
        grant_end_q    <= grant_last + 9'd1;
      end
    end
  end

  assign gd_valid     = gd_valid_q;
  assign gd_start     = desc_start_q;
  assign gd_count     = gd_count_q;
  assign gd_profile   = desc_profile_q;
  assign gd_frame_end = gd_frame_end_q;

  // Frame being assembled
  // A flush from the MAC side makes the framer close the open frame, so
  // the assembly restarts with it.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      next_free_q <= '0;
      grants_q    <= '0;
    end else if (flush_start) begin
      next_free_q <= '0;
      grants_q    <= '0;
    end else if (offer_taken && !core_hold) begin
      if (gd_frame_end_q) begin
        next_free_q <= '0;
        grants_q    <= '0;
      end else begin
        next_free_q <= grant_end_q;
        grants_q    <= grants_q + 4'd1;
      end
    end
  end

  // Profile held from acceptance to the end of its burst
  always_comb begin
    own_busy = '0;
    if ((state_q == ST_OFFER) || (state_q == ST_BURST)) begin
      own_busy[desc_profile_q] = 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Cut and events
  // ----------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mac_flush_q   <= 1'b0;
      cut_q         <= 1'b0;
      note_header_q <= 1'b0;
      note_length_q <= 1'b0;
      bad_grant_q   <= 1'b0;
    end else begin
      mac_flush_q   <= mac_flush;
      cut_q         <= flush_start & ((state_q == ST_BURST) | (grants_q != 4'd0));
      note_header_q <= header_note & (read_data[1:0] == 2'd1);
      note_length_q <= header_note & read_data[1];
      bad_grant_q   <= check_fail;
    end
  end

  assign disp_cut       = cut_q;
  assign ev_note_header = note_header_q;
  assign ev_note_length = note_length_q;
  assign ev_bad_grant   = bad_grant_q;

endmodule
