// ------------------------------------------------------------------
// mac_rx.sv  MAC ingress registers and packet framing checks
// ------------------------------------------------------------------

module mac_rx (
  input  logic        clk_mac,
  input  logic        rst_mac_n,
  input  logic        port_rst_n,
  input  logic        mac_hold,
  input  logic        mac_hold_early,

  input  logic [31:0] mac_in_tdata,
  input  logic        mac_in_tvalid,
  input  logic        mac_in_tlast,
  output logic        mac_in_tready,

  output logic        write_valid,
  input  logic        write_ready,
  output logic [31:0] write_data
);

  localparam int SKID = 4;

  typedef enum logic [2:0] {
    ST_HEADER  = 3'd0,
    ST_BODY    = 3'd1,
    ST_PAD     = 3'd2,
    ST_DISCARD = 3'd3,
    ST_NOTE    = 3'd4,
    ST_DROP    = 3'd5
  } state_t;

  // Receive notes
  localparam logic [1:0] NOTE_BAD_HEADER = 2'd1;
  localparam logic [1:0] NOTE_SHORT      = 2'd2;
  localparam logic [1:0] NOTE_LONG       = 2'd3;

  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        in_last_q;
  logic        packet_open_q;
  logic        tready_q;

  logic        head_valid;
  logic        head_pop;
  logic [31:0] head_data;
  logic        head_last;
  logic [$clog2(SKID):0] skid_count;

  // The skid accounting keeps the buffer from filling, so its ready is unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic        skid_in_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  state_t      state_q;
  state_t      state_next;
  logic [15:0] remaining_q;
  logic [15:0] remaining_next;
  logic [1:0]  note_q;
  logic [1:0]  note_next;

  logic [3:0]  head_type;
  logic [15:0] head_length;
  logic        header_ok;
  logic        remaining_one;

  // ----------------------------------------------------------------
  // West edge registers
  // ----------------------------------------------------------------

  assign mac_in_tready = tready_q;

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      in_valid_q <= 1'b0;
      in_last_q  <= 1'b0;
    end else begin
      in_valid_q <= mac_in_tvalid & tready_q;
      in_last_q  <= mac_in_tlast;
    end
  end

  always_ff @(posedge clk_mac) begin
    in_data_q <= mac_in_tdata;
  end

  // Packet open at the port
  // Cleared only by tlast or the MAC reset, so that after a flush from the
  // core side the rest of a cut packet is recognised and dropped.
  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      packet_open_q <= 1'b0;
    end else if (in_valid_q) begin
      packet_open_q <= ~in_last_q;
    end
  end

  // ----------------------------------------------------------------
  // Skid buffer
  // ----------------------------------------------------------------

  fifo_flops #(
    .WIDTH (33),
    .DEPTH (SKID)
  ) u_skid (
    .clk       (clk_mac),
    .rst_n     (rst_mac_n),
    .clear     (mac_hold),
    .in_valid  (in_valid_q & ~mac_hold),
    .in_ready  (skid_in_ready),
    .in_data   ({in_last_q, in_data_q}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  ({head_last, head_data}),
    .count     (skid_count)
  );

  // Words still allowed in after tready falls: the input register and the
  // transfer on the next edge, so two entries are kept free. The early hold
  // drops tready before any flush takes effect.
  // The pin reset clears tready at once. A pulse that ends before the domain
  // reset is applied releases it while D can be 1, a fault of this release
  always_ff @(posedge clk_mac or negedge port_rst_n) begin
    if (!port_rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= ~mac_hold_early
                & (state_next != ST_PAD)
                & ((4'(skid_count) + {3'b000, in_valid_q} + {3'b000, tready_q}) < 4'(SKID));
    end
  end

  // ----------------------------------------------------------------
  // Framing
  // ----------------------------------------------------------------

  assign head_type     = head_data[31:28];
  assign head_length   = head_data[15:0];
  assign remaining_one = (remaining_q == 16'd1);

  always_comb begin
    case (head_type)
      4'd1:    header_ok = (head_length != 16'd0);
      4'd2:    header_ok = (head_length >= 16'd2) & (head_length <= 16'd1025);
      4'd3:    header_ok = (head_length == 16'd1);
      default: header_ok = 1'b0;
    endcase
  end

  always_comb begin
    state_next     = state_q;
    remaining_next = remaining_q;
    note_next      = note_q;
    head_pop       = 1'b0;
    write_valid    = 1'b0;
    write_data     = head_data;

    case (state_q)
      ST_HEADER: begin
        if (head_valid) begin
          if (!header_ok) begin
            head_pop   = 1'b1;
            note_next  = NOTE_BAD_HEADER;
            state_next = head_last ? ST_NOTE : ST_DISCARD;
          end else begin
            write_valid = 1'b1;
            if (write_ready) begin
              head_pop       = 1'b1;
              remaining_next = head_length;
              note_next      = NOTE_SHORT;
              state_next     = head_last ? ST_PAD : ST_BODY;
            end
          end
        end
      end

      ST_BODY: begin
        write_valid = head_valid;
        if (head_valid && write_ready) begin
          head_pop       = 1'b1;
          remaining_next = remaining_q - 16'd1;
          if (head_last) begin
            note_next  = NOTE_SHORT;
            state_next = remaining_one ? ST_HEADER : ST_PAD;
          end else if (remaining_one) begin
            note_next  = NOTE_LONG;
            state_next = ST_DISCARD;
          end
        end
      end

      ST_PAD: begin
        write_valid = 1'b1;
        write_data  = 32'h0000_0000;
        if (write_ready) begin
          remaining_next = remaining_q - 16'd1;
          if (remaining_one) begin
            state_next = ST_NOTE;
          end
        end
      end

      ST_DISCARD: begin
        if (head_valid) begin
          head_pop = 1'b1;
          if (head_last) begin
            state_next = ST_NOTE;
          end
        end
      end

      ST_NOTE: begin
        write_valid = 1'b1;
        write_data  = {4'hF, 26'd0, note_q};
        if (write_ready) begin
          state_next = ST_HEADER;
        end
      end

      ST_DROP: begin
        if (head_valid) begin
          head_pop = 1'b1;
          if (head_last) begin
            state_next = ST_HEADER;
          end
        end
      end

      default: begin
        state_next = ST_HEADER;
      end
    endcase

    // Flush from either side
    if (mac_hold) begin
      state_next  = packet_open_q ? ST_DROP : ST_HEADER;
      head_pop    = 1'b0;
      write_valid = 1'b0;
    end
  end

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      state_q     <= ST_HEADER;
      remaining_q <= '0;
      note_q      <= NOTE_BAD_HEADER;
    end else begin
      state_q     <= state_next;
      remaining_q <= remaining_next;
      note_q      <= note_next;
    end
  end

endmodule
