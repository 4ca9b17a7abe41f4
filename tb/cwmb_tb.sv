// ------------------------------------------------------------------
// cwmb_tb.sv  Self-checking top-level testbench of cwmb
// ------------------------------------------------------------------
`timescale 1ns/1ps

// The monitors keep their own state in blocking variables, and the port drivers start
// from declared values before their clocked blocks take over.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module cwmb_tb;

  // ------------------------------------------------------------------
  // Fixed figures of the interface specification
  // ------------------------------------------------------------------

  localparam int          STROBE_LATENCY      = 5;
  localparam int          MIN_STROBE_SPACING  = 6;
  localparam int          SETTLE_CYCLES       = 1500;
  localparam int          UNDERRUN_WAIT       = 40;
  localparam int          BAND_STROBE_SLACK   = 300;
  localparam int          BAND_RULE_LEAD      = 24;
  localparam int          MAC_RESET_GRACE     = 0;
  localparam int          CORE_RESET_GRACE    = 3;
  localparam int          CORE_TO_MAC_GRACE   = 8;
  localparam int          MBIST_CORE_GRACE    = 16;
  localparam int          MBIST_MAC_GRACE     = 24;
  localparam int          READY_RISE_LIMIT    = 16;
  localparam logic [31:0] IDCODE_VALUE        = 32'h0C3B_0001;
  localparam real         THROUGHPUT_GOAL     = 1380.0;
  localparam logic [32:0] WORD_SENTINEL       = 33'h1_FFFF_FFFF;
  localparam logic [32:0] CELL_SENTINEL       = 33'h0_0001_0000;
  localparam logic [32:0] SYMBOL_SENTINEL     = 33'h0_0000_FFFF;
  localparam logic [11:0] GENERAL_TABLE       = 12'h380;

  // ------------------------------------------------------------------
  // Ports of the block
  // ------------------------------------------------------------------

  logic        clk_core;
  logic        clk_mac;
  logic        test_tck;
  logic        rst_core_n;
  logic        rst_mac_n;
  logic        test_trst_n;

  logic [31:0] mac_in_tdata = 32'h0;
  logic        mac_in_tvalid = 1'b0;
  logic        mac_in_tlast = 1'b0;
  wire         mac_in_tready;
  wire  [31:0] mac_out_tdata;
  wire         mac_out_tvalid;
  wire         mac_out_tlast;
  logic        mac_out_tready = 1'b0;

  wire  [15:0] phy_cell_data;
  wire         phy_cell_valid;
  logic        phy_cell_ready = 1'b0;
  logic        phy_sym_strobe = 1'b0;

  logic        test_tms;
  logic        test_tdi;
  wire         test_tdo;
  logic        test_mode;
  logic        test_scan_en;
  logic [7:0]  test_scan_in;
  wire  [7:0]  test_scan_out;

  cwmb dut (
    .clk_mac        (clk_mac),
    .rst_mac_n      (rst_mac_n),
    .mac_in_tdata   (mac_in_tdata),
    .mac_in_tvalid  (mac_in_tvalid),
    .mac_in_tlast   (mac_in_tlast),
    .mac_in_tready  (mac_in_tready),
    .mac_out_tdata  (mac_out_tdata),
    .mac_out_tvalid (mac_out_tvalid),
    .mac_out_tlast  (mac_out_tlast),
    .mac_out_tready (mac_out_tready),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .phy_cell_data  (phy_cell_data),
    .phy_cell_valid (phy_cell_valid),
    .phy_cell_ready (phy_cell_ready),
    .phy_sym_strobe (phy_sym_strobe),
    .test_tck       (test_tck),
    .test_tms       (test_tms),
    .test_tdi       (test_tdi),
    .test_tdo       (test_tdo),
    .test_trst_n    (test_trst_n),
    .test_mode      (test_mode),
    .test_scan_en   (test_scan_en),
    .test_scan_in   (test_scan_in),
    .test_scan_out  (test_scan_out)
  );

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------

  string       test_name;
  real         period_ns;
  int          error_count;
  int          drive_gap_pct;
  int          answer_ready_pct;
  int          phy_ready_pct;
  bit          strobe_continuous;
  bit          check_no_gap;
  bit          check_exact_latency;
  int          strobe_slack;
  int          overrun_symbol;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic report_error(input string message);
    error_count = error_count + 1;
    if (error_count <= 40) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
    if (error_count == 40) begin
      $display("ERROR further errors are counted but not printed");
    end
  endtask

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // clk_core halves are set in picoseconds so that two halves give exactly the period
  int core_high_ps;
  int core_low_ps;

  initial begin
    clk_core = 1'b0;
    #1ps;
    forever begin
      #(core_high_ps * 1ps) clk_core = 1'b1;
      #(core_low_ps * 1ps) clk_core = 1'b0;
    end
  end

  // clk_mac starts at an odd phase against clk_core
  initial begin
    clk_mac = 1'b0;
    #3.37ns;
    forever begin
      #5ns clk_mac = 1'b1;
      #5ns clk_mac = 1'b0;
    end
  end

  initial begin
    test_tck = 1'b0;
    #7.1ns;
    forever begin
      #20ns test_tck = 1'b1;
      #20ns test_tck = 1'b0;
    end
  end

  longint core_cycle = 0;
  longint mac_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_mac) begin
    mac_cycle <= mac_cycle + 1;
  end

  // ------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------

  logic [32:0] case_mac_in[$];
  logic [32:0] case_cells[$];
  logic [32:0] case_symbols[$];
  logic [32:0] case_answers[$];

  // The sentinel is the file's last line only, since a data word can equal it
  task automatic read_hex(input string path, input logic [32:0] sentinel, ref logic [32:0] values[$]);
    int          handle;
    string       line;
    logic [32:0] value;
    values.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, handle) != 0) begin
      if (line.len() > 1) begin
        if ($sscanf(line, "%h", value) != 1) begin
          report_error($sformatf("unreadable line in %s: %s", path, line));
        end else begin
          values.push_back(value);
        end
      end
    end
    $fclose(handle);
    if (values.size() == 0 || values[values.size() - 1] != sentinel) begin
      report_error($sformatf("%s does not end with its sentinel line", path));
    end else begin
      void'(values.pop_back());
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    read_hex({folder, "mac_in.hex"}, WORD_SENTINEL, case_mac_in);
    read_hex({folder, "cells.hex"}, CELL_SENTINEL, case_cells);
    read_hex({folder, "symbols.hex"}, SYMBOL_SENTINEL, case_symbols);
    read_hex({folder, "answers.hex"}, WORD_SENTINEL, case_answers);
    $display("INFO case %s: %0d words in, %0d answer words, %0d symbols, %0d cells", name,
             case_mac_in.size(), case_answers.size(), case_symbols.size(), case_cells.size());
  endtask

  // ------------------------------------------------------------------
  // Stream tracker: frames and grants of an ingress stream
  // ------------------------------------------------------------------

  // Follows the receive framing rules, the dispatcher's grant checks and the
  // table writes, so that the PHY model knows where each frame closes in the
  // stream and how many cells each grant puts into each symbol.

  int track_frame_close[$];
  int track_frame_symbols[$];
  int track_frame_first_grant[$];
  int track_frame_grants[$];
  int track_grant_header[$];
  int track_grant_last[$];
  int track_grant_burst[$];
  int track_grant_frame[$];
  int track_grant_count_base[$];
  int track_counts[$];
  int track_grant_read_base[$];
  int track_grant_reads[$];
  int track_read_cells[$];

  function automatic logic [31:0] body_word(ref logic [32:0] words[$], input int header, input int last,
                                           input int position);
    if (header + 1 + position <= last) begin
      return words[header + 1 + position][31:0];
    end
    return 32'h0;
  endfunction

  task automatic track_stream(ref logic [32:0] words[$]);
    logic [31:0] table_words[0:1023];
    logic [7:0]  pattern_columns[0:7];
    logic [31:0] pattern_symbols[0:7];
    bit   [7:0]  open_profiles;
    int          symbols_k;
    int          minislots_m;
    int          next_free;
    int          frame_grants;
    int          index;
    int          last;
    int          kind;
    int          length;
    bit          valid_header;
    logic [31:0] header;
    logic [31:0] descriptor;
    logic [31:0] data;
    int          start;
    int          count;
    int          profile;
    int          address;
    int          new_k;
    int          new_m;
    int          cells;
    int          read_cells;
    logic [15:0] entry;
    int          loading;
    int          pattern;

    track_frame_close.delete();
    track_frame_symbols.delete();
    track_frame_first_grant.delete();
    track_frame_grants.delete();
    track_grant_header.delete();
    track_grant_last.delete();
    track_grant_burst.delete();
    track_grant_frame.delete();
    track_grant_count_base.delete();
    track_counts.delete();
    track_grant_read_base.delete();
    track_grant_reads.delete();
    track_read_cells.delete();
    for (int i = 0; i < 1024; i++) begin
      table_words[i] = 32'h0;
    end
    for (int i = 0; i < 8; i++) begin
      pattern_columns[i] = 8'h0;
      pattern_symbols[i] = 32'h0;
    end
    open_profiles = 8'h0;
    symbols_k = 8;
    minislots_m = 128;
    next_free = 0;
    frame_grants = 0;

    index = 0;
    while (index < words.size()) begin
      last = index;
      while (last < words.size() - 1 && words[last][32] !== 1'b1) begin
        last = last + 1;
      end
      header = words[index][31:0];
      kind = header[31:28];
      length = header[15:0];
      valid_header = (kind == 1 && length >= 1) || (kind == 2 && length >= 2 && length <= 1025) ||
                     (kind == 3 && length == 1);

      if (valid_header && kind == 1) begin
        descriptor = body_word(words, index, last, 0);
        start = descriptor[7:0];
        count = descriptor[15:8] + 1;
        profile = descriptor[18:16];
        if (profile != 7 && start + count <= minislots_m && start >= next_free) begin
          track_grant_header.push_back(index);
          track_grant_last.push_back(last);
          track_grant_burst.push_back(((last - index) < length ? (last - index) : length) - 1);
          track_grant_frame.push_back(track_frame_close.size());
          track_grant_count_base.push_back(track_counts.size());
          track_grant_read_base.push_back(track_read_cells.size());
          track_grant_reads.push_back((start + count + 1) / 2 - start / 2);
          for (int k = 0; k < symbols_k; k++) begin
            cells = 0;
            read_cells = 0;
            for (int m = start; m < start + count; m++) begin
              data = table_words[128 * profile + m / 2];
              entry = (m % 2 == 1) ? data[31:16] : data[15:0];
              loading = entry[3:0];
              pattern = entry[6:4];
              if (loading >= 1 && loading <= 12) begin
                for (int c = 0; c < 8; c++) begin
                  if (entry[8 + c] == 1'b0 &&
                      !(pattern_columns[pattern][c] == 1'b1 && pattern_symbols[pattern][k] == 1'b1)) begin
                    cells = cells + 1;
                    read_cells = read_cells + 1;
                  end
                end
              end
              // one MAP read covers minislots 2w and 2w+1 of the grant
              if (m % 2 == 1 || m == start + count - 1) begin
                track_read_cells.push_back(read_cells);
                read_cells = 0;
              end
            end
            track_counts.push_back(cells);
          end
          if (frame_grants == 0) begin
            track_frame_first_grant.push_back(track_grant_header.size() - 1);
          end
          frame_grants = frame_grants + 1;
          next_free = start + count;
          open_profiles[profile] = 1'b1;
          if (descriptor[24] == 1'b1 || frame_grants == 16) begin
            track_frame_close.push_back(last);
            track_frame_symbols.push_back(symbols_k);
            track_frame_grants.push_back(frame_grants);
            frame_grants = 0;
            next_free = 0;
            open_profiles = 8'h0;
          end
        end
      end

      if (valid_header && kind == 2) begin
        address = body_word(words, index, last, 0) & 32'hFFF;
        for (int position = 1; position < length; position++) begin
          data = body_word(words, index, last, position);
          if (address < 12'h380) begin
            if (open_profiles[address / 128] == 1'b0) begin
              table_words[address] = data;
            end
          end else if (address < 12'h400) begin
            table_words[address] = data;
          end else if (address == 12'h400) begin
            new_k = data[5:0];
            new_m = data[15:8] + 1;
            if (frame_grants == 0 && new_k >= 1 && new_k <= 32 && new_m * new_k <= 1024) begin
              symbols_k = new_k;
              minislots_m = new_m;
            end
          end else if (address >= 12'h410 && address <= 12'h41F && frame_grants == 0) begin
            if (address % 2 == 0) begin
              pattern_columns[(address - 12'h410) / 2] = data[7:0];
            end else begin
              pattern_symbols[(address - 12'h410) / 2] = data;
            end
          end
          address = (address + 1) & 12'hFFF;
        end
      end

      index = last + 1;
    end
  endtask

  // Cells of grant g in symbol k
  function automatic int grant_cells(input int grant, input int symbol);
    return track_counts[track_grant_count_base[grant] + symbol];
  endfunction

  // Longest run of reads without a cell that a lead of reads with at least r cells each covers
  function automatic int band_rule_limit(input int least);
    if (least < 2) begin
      return 0;
    end else if (least < 10) begin
      return 11 * least - 8;
    end
    return 1 << 30;
  endfunction

  // Band rule of the integration notes, for symbol k of frame f
  function automatic bit band_rule_met(input int frame, input int symbol);
    int reads[$];
    int grant;
    int base;
    int run;
    int least;
    for (int g = 0; g < track_frame_grants[frame]; g++) begin
      grant = track_frame_first_grant[frame] + g;
      base = track_grant_read_base[grant] + symbol * track_grant_reads[grant];
      for (int i = 0; i < track_grant_reads[grant]; i++) begin
        reads.push_back(track_read_cells[base + i]);
      end
    end

    // a run that opens the symbol is walked before its strobe
    run = 0;
    for (int i = 0; i < reads.size(); i++) begin
      if (reads[i] == 0) begin
        run = run + 1;
      end else begin
        run = 0;
      end
      if (run > 0 && run == i + 1) begin
        continue;
      end
      if (run > 0) begin
        least = 1 << 30;
        for (int j = i - run; j >= 0 && j > i - run - BAND_RULE_LEAD; j--) begin
          if (reads[j] < least) begin
            least = reads[j];
          end
        end
        if (run > band_rule_limit(least)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // MAC ingress driver
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [32:0] word;
    int          index;
  } drive_item_t;

  drive_item_t drive_queue[$];
  bit          drive_presenting;
  bit          drive_flush_request;
  bit          drive_packet_open;
  logic [31:0] drive_packet_header;
  int          drive_accepted;
  int          drive_last_index;
  int unsigned drive_random;

  always @(posedge clk_mac) begin
    if (drive_flush_request) begin
      drive_queue.delete();
      drive_presenting = 1'b0;
      drive_packet_open = 1'b0;
      drive_flush_request = 1'b0;
      mac_in_tvalid <= 1'b0;
    end else begin
      if (drive_presenting && mac_in_tready === 1'b1) begin
        drive_accepted = drive_accepted + 1;
        if (!drive_packet_open) begin
          drive_packet_header = drive_queue[0].word[31:0];
        end
        drive_packet_open = (drive_queue[0].word[32] == 1'b0);
        if (drive_queue[0].index >= 0) begin
          drive_last_index = drive_queue[0].index;
          note_frame_input(drive_queue[0].index);
        end
        void'(drive_queue.pop_front());
        drive_presenting = 1'b0;
      end
      if (!drive_presenting) begin
        if (drive_queue.size() > 0 && (next_random(drive_random) % 100) >= drive_gap_pct) begin
          mac_in_tvalid <= 1'b1;
          mac_in_tdata <= drive_queue[0].word[31:0];
          mac_in_tlast <= drive_queue[0].word[32];
          drive_presenting = 1'b1;
        end else begin
          mac_in_tvalid <= 1'b0;
          mac_in_tdata <= 32'h0;
          mac_in_tlast <= 1'b0;
        end
      end
    end
  end

  task automatic drive_word(input logic [32:0] word, input int index);
    drive_item_t item;
    item.word = word;
    item.index = index;
    drive_queue.push_back(item);
  endtask

  task automatic drive_flush();
    drive_flush_request = 1'b1;
    while (drive_flush_request) begin
      @(negedge clk_mac);
    end
  endtask

  // Keeps the rest of the open packet through tlast and drops what follows
  task automatic drive_keep_open_packet();
    int keep;
    if (!drive_packet_open) begin
      drive_flush_request = 1'b1;
      return;
    end
    keep = 0;
    while (keep < drive_queue.size() && drive_queue[keep].word[32] == 1'b0) begin
      keep = keep + 1;
    end
    keep = keep + 1;
    while (drive_queue.size() > keep) begin
      void'(drive_queue.pop_back());
    end
  endtask

  // ------------------------------------------------------------------
  // MAC answer receiver
  // ------------------------------------------------------------------

  logic [32:0] expect_answers[$];
  bit          answer_tolerant;
  bit          answer_in_progress;
  int          answer_data_seen;
  int          answer_received;
  int          answer_aborts;
  bit          answer_counted_mode;
  int          answer_allow;
  bit          answer_hold_pending;
  logic [32:0] answer_hold_word;
  int unsigned answer_random;

  always @(posedge clk_mac) begin
    logic [32:0] word;
    word = {mac_out_tlast, mac_out_tdata};

    if (answer_hold_pending && rst_mac_n === 1'b1) begin
      if (mac_out_tvalid !== 1'b1 || word !== answer_hold_word) begin
        report_error($sformatf("mac_out changed while tready was low: held %09h, now valid %b word %09h",
                               answer_hold_word, mac_out_tvalid, word));
      end
    end
    answer_hold_pending = (mac_out_tvalid === 1'b1 && mac_out_tready !== 1'b1 && rst_mac_n === 1'b1);
    answer_hold_word = word;

    // transfers under rst_mac_n are judged by the reset checks alone
    if (mac_out_tvalid === 1'b1 && mac_out_tready === 1'b1 && rst_mac_n === 1'b1) begin
      answer_received = answer_received + 1;
      if (expect_answers.size() > 0 && word === expect_answers[0]) begin
        void'(expect_answers.pop_front());
        if (!answer_in_progress) begin
          answer_in_progress = (word[32] == 1'b0);
          answer_data_seen = 0;
        end else if (word[32] == 1'b1) begin
          answer_in_progress = 1'b0;
        end else begin
          answer_data_seen = answer_data_seen + 1;
        end
      end else if (answer_tolerant && answer_in_progress && word[32] == 1'b1 && word[31] == 1'b1 &&
                   word[30:16] == 15'h0 && word[15:0] == answer_data_seen[15:0]) begin
        answer_aborts = answer_aborts + 1;
        answer_in_progress = 1'b0;
        $display("INFO aborted answer trailer after %0d data words; %0d expected words dropped",
                 answer_data_seen, expect_answers.size());
        expect_answers.delete();
      end else if (expect_answers.size() > 0) begin
        report_error($sformatf("mac_out word %0d is %09h, expected %09h", answer_received, word,
                               expect_answers[0]));
        void'(expect_answers.pop_front());
      end else begin
        report_error($sformatf("unexpected mac_out word %09h", word));
      end
      if (answer_counted_mode && answer_allow > 0) begin
        answer_allow = answer_allow - 1;
      end
    end

    if (answer_counted_mode) begin
      mac_out_tready <= (answer_allow > 0);
    end else begin
      mac_out_tready <= (next_random(answer_random) % 100) < answer_ready_pct;
    end
  end

  // ------------------------------------------------------------------
  // PHY model: symbol strobes and cell checks
  // ------------------------------------------------------------------

  int          phy_symbol_count[$];
  int          phy_symbol_frame[$];
  int          phy_symbol_idle[$];
  logic [15:0] phy_cells[$];
  bit          phy_cell_loose[$];
  int          phy_frame_first_symbol[$];
  int          phy_frame_symbols[$];
  int          phy_frame_cells[$];
  int          phy_frame_close[$];
  longint      phy_frame_input_cycle[$];
  longint      phy_frame_first_strobe[$];
  longint      phy_frame_first_cell[$];
  longint      phy_frame_last_cell[$];
  longint      phy_frame_bits[$];
  int          frame_input_pointer;

  bit          phy_active;
  bit          phy_cut;
  longint      phy_cut_cycle;
  int          phy_cut_grace;
  longint      phy_sequence_start;
  int          strobe_target;
  int          strobes_lost;
  longint      last_strobe_cycle;
  longint      strobe_hold_until;
  int          last_strobe_symbol;
  longint      strobe_queue[$];
  longint      manual_strobes[$];
  int          check_symbol;
  int          check_cell;
  int          cells_left;
  bit          in_symbol;
  longint      previous_symbol_done;
  longint      last_ready_low;
  int          wait_ready_edges;
  bit          late_reported;
  bit          phy_hold_pending;
  logic [15:0] phy_hold_data;
  int          phy_cells_total;
  int          latency_exact_count;
  int unsigned phy_random;

  // Frame input completes when the driver hands over the tlast word that closes it
  function automatic void note_frame_input(input int index);
    while (frame_input_pointer < phy_frame_close.size() && phy_frame_close[frame_input_pointer] <= index) begin
      phy_frame_input_cycle[frame_input_pointer] = core_cycle;
      frame_input_pointer = frame_input_pointer + 1;
    end
  endfunction

  function automatic bit frame_may_start(input int frame, input longint now);
    longint base;
    if (phy_frame_input_cycle[frame] < 0) begin
      return 1'b0;
    end
    base = phy_frame_input_cycle[frame];
    if (phy_sequence_start > base) begin
      base = phy_sequence_start;
    end
    if (frame >= 1) begin
      if (phy_frame_first_strobe[frame - 1] < 0) begin
        return 1'b0;
      end
      if (phy_frame_first_strobe[frame - 1] > base) begin
        base = phy_frame_first_strobe[frame - 1];
      end
    end
    if (frame >= 2) begin
      if (phy_frame_last_cell[frame - 2] < 0 && phy_frame_cells[frame - 2] > 0) begin
        return 1'b0;
      end
      if (phy_frame_last_cell[frame - 2] > base) begin
        base = phy_frame_last_cell[frame - 2];
      end
    end
    return now >= base + phy_frame_cells[frame] + SETTLE_CYCLES;
  endfunction

  always @(posedge clk_core) begin
    logic          valid;
    logic          ready;
    logic   [15:0] data;
    bit            transfer;
    longint        now;
    longint        expected_edge;
    longint        strobe_edge;
    int            frame;
    int            loading;
    bit            strobe_now;
    int            spacing;
    int            target_symbol;

    now = core_cycle;
    valid = phy_cell_valid;
    ready = phy_cell_ready;
    data = phy_cell_data;
    // cells under rst_core_n are judged by the reset checks alone
    transfer = (valid === 1'b1 && ready === 1'b1 && rst_core_n === 1'b1);
    strobe_now = 1'b0;

    if (ready !== 1'b1) begin
      last_ready_low = now;
    end

    // hold while ready is low
    if (phy_hold_pending && rst_core_n === 1'b1) begin
      if (valid !== 1'b1 || data !== phy_hold_data) begin
        report_error($sformatf("phy cell changed while ready was low: held %04h, now valid %b data %04h",
                               phy_hold_data, valid, data));
      end
    end
    phy_hold_pending = (valid === 1'b1 && ready !== 1'b1 && rst_core_n === 1'b1);
    phy_hold_data = data;

    if (phy_cut) begin
      // after a reset or MBIST start only cells already on their way may leave, in order
      if (transfer) begin
        if (now <= phy_cut_cycle + phy_cut_grace && in_symbol && check_cell < phy_cells.size() &&
            data === phy_cells[check_cell]) begin
          check_cell = check_cell + 1;
          cells_left = cells_left - 1;
          if (cells_left == 0) begin
            in_symbol = 1'b0;
          end
        end else begin
          report_error($sformatf("cell %04h after the reset or MBIST start (cycle %0d after it)", data,
                                 now - phy_cut_cycle));
        end
      end
    end else begin

      // zero-cell symbols take their strobe without a cell
      while (!in_symbol && strobe_queue.size() > 0 && check_symbol < phy_symbol_count.size() &&
             phy_symbol_count[check_symbol] == 0) begin
        void'(strobe_queue.pop_front());
        check_symbol = check_symbol + 1;
      end

      if (transfer) begin
        phy_cells_total = phy_cells_total + 1;
        if (!in_symbol) begin
          if (strobe_queue.size() == 0 || check_symbol >= phy_symbol_count.size()) begin
            report_error($sformatf("cell %04h without a pending strobe", data));
          end else begin
            strobe_edge = strobe_queue.pop_front();
            expected_edge = strobe_edge + STROBE_LATENCY + 1;
            if (previous_symbol_done + 1 > expected_edge) begin
              expected_edge = previous_symbol_done + 1;
            end
            if (now < strobe_edge + STROBE_LATENCY + 1) begin
              report_error($sformatf("symbol %0d: first cell %0d cycles after its strobe, before the latency of %0d",
                                     check_symbol, now - strobe_edge - 1, STROBE_LATENCY));
            end else if (check_exact_latency && now != expected_edge && last_ready_low < strobe_edge) begin
              if (!late_reported) begin
                report_error($sformatf("symbol %0d: first cell at cycle %0d, expected %0d (strobe at %0d, previous symbol done at %0d)",
                                       check_symbol, now, expected_edge, strobe_edge, previous_symbol_done));
              end
            end else if (now == expected_edge) begin
              latency_exact_count = latency_exact_count + 1;
            end
            frame = phy_symbol_frame[check_symbol];
            if (phy_frame_first_cell[frame] < 0) begin
              phy_frame_first_cell[frame] = now;
            end
            in_symbol = 1'b1;
            cells_left = phy_symbol_count[check_symbol];
            late_reported = 1'b0;
            wait_ready_edges = 0;
          end
        end
        if (in_symbol) begin
          if (check_cell >= phy_cells.size()) begin
            report_error($sformatf("cell %04h beyond the expected cells", data));
          end else begin
            if (phy_cell_loose[check_cell]) begin
              loading = data[15:12];
              if (data[15:12] !== phy_cells[check_cell][15:12] ||
                  (loading >= 1 && loading <= 12 && (data[11:0] >> loading) != 0)) begin
                report_error($sformatf("cell %0d is %04h, expected loading %0h and no bits above it",
                                       check_cell, data, phy_cells[check_cell][15:12]));
              end
            end else if (data !== phy_cells[check_cell]) begin
              report_error($sformatf("cell %0d (symbol %0d) is %04h, expected %04h", check_cell, check_symbol,
                                     data, phy_cells[check_cell]));
            end
            frame = phy_symbol_frame[check_symbol];
            phy_frame_bits[frame] = phy_frame_bits[frame] + data[15:12];
            phy_frame_last_cell[frame] = now;
            check_cell = check_cell + 1;
          end
          cells_left = cells_left - 1;
          if (cells_left == 0) begin
            in_symbol = 1'b0;
            previous_symbol_done = now;
            check_symbol = check_symbol + 1;
          end
        end
      end else if (in_symbol && ready === 1'b1) begin
        phy_symbol_idle[check_symbol] = phy_symbol_idle[check_symbol] + 1;
        if (check_no_gap) begin
          report_error($sformatf("gap inside symbol %0d with %0d cells left", check_symbol, cells_left));
        end
      end

      // a strobe whose first cell does not come
      if (!in_symbol && !transfer && strobe_queue.size() > 0 && check_symbol < phy_symbol_count.size()) begin
        expected_edge = strobe_queue[0] + STROBE_LATENCY + 1;
        if (previous_symbol_done + 1 > expected_edge) begin
          expected_edge = previous_symbol_done + 1;
        end
        if (check_exact_latency && now == expected_edge && last_ready_low < strobe_queue[0] && !late_reported) begin
          report_error($sformatf("symbol %0d: no cell at cycle %0d, %0d cycles after its strobe",
                                 check_symbol, now, now - strobe_queue[0] - 1));
          late_reported = 1'b1;
        end
        if (now >= expected_edge && ready === 1'b1) begin
          wait_ready_edges = wait_ready_edges + 1;
        end
        if (wait_ready_edges > UNDERRUN_WAIT) begin
          report_error($sformatf("symbol %0d: no cell for its strobe, an underrun", check_symbol));
          void'(strobe_queue.pop_front());
          strobes_lost = strobes_lost + 1;
          wait_ready_edges = 0;
          late_reported = 1'b0;
          strobe_hold_until = now + 2000;
          if (strobes_lost > 4) begin
            report_error("five strobes without cells, the PHY model gives up");
            finish_run();
          end
        end
      end

      // next strobe, sampled at the next edge
      if (phy_active && strobe_target < phy_symbol_count.size() + strobes_lost) begin
        target_symbol = strobe_target < phy_symbol_count.size() ? strobe_target : phy_symbol_count.size() - 1;
        spacing = MIN_STROBE_SPACING;
        if (last_strobe_symbol >= 0 && phy_symbol_count[last_strobe_symbol] > spacing) begin
          spacing = phy_symbol_count[last_strobe_symbol];
        end
        spacing = spacing + strobe_slack;
        if (strobe_target == overrun_symbol) begin
          spacing = 20;
        end
        strobe_now = ((last_strobe_symbol < 0) || (now + 1 >= last_strobe_cycle + spacing)) &&
                     now + 1 >= strobe_hold_until;
        if (phy_ready_pct < 100 && strobe_queue.size() > 0) begin
          strobe_now = 1'b0;
        end
        if (strobe_target < phy_symbol_count.size()) begin
          frame = phy_symbol_frame[strobe_target];
          if (phy_frame_first_symbol[frame] == strobe_target && (!strobe_continuous || frame == 0)) begin
            if (!frame_may_start(frame, now + 1)) begin
              strobe_now = 1'b0;
            end
          end
        end
        if (strobe_now) begin
          if (strobe_target < phy_symbol_count.size()) begin
            frame = phy_symbol_frame[strobe_target];
            if (phy_frame_first_strobe[frame] < 0) begin
              phy_frame_first_strobe[frame] = now + 1;
              $display("INFO frame %0d (%0d cells): input closed at cycle %0d, first strobe at cycle %0d", frame,
                       phy_frame_cells[frame], phy_frame_input_cycle[frame], now + 1);
            end
          end
          strobe_queue.push_back(now + 1);
          // a second strobe while this one is pending is dropped, so the PHY model does not queue it
          if (strobe_target == overrun_symbol) begin
            manual_strobes.push_back(now + 2);
          end
          last_strobe_cycle = now + 1;
          last_strobe_symbol = target_symbol;
          strobe_target = strobe_target + 1;
        end
      end
    end

    if (manual_strobes.size() > 0 && manual_strobes[0] == now + 1) begin
      void'(manual_strobes.pop_front());
      strobe_now = 1'b1;
    end
    phy_sym_strobe <= strobe_now;
    phy_cell_ready <= (next_random(phy_random) % 100) < phy_ready_pct;
  end

  function automatic bit phy_done();
    return check_symbol >= phy_symbol_count.size() && !in_symbol;
  endfunction

  // ------------------------------------------------------------------
  // Port rules during reset
  // ------------------------------------------------------------------

  int     mac_reset_edges;
  int     mac_release_edges;
  int     core_reset_mac_edges;
  int     core_reset_edges;
  longint core_release_cycle;
  bit     outputs_checked;
  bit     mbist_window;
  longint mbist_start_core;
  longint mbist_start_mac;
  longint mbist_first_violation;

  always @(posedge clk_mac) begin
    if (rst_mac_n !== 1'b1) begin
      mac_reset_edges = mac_reset_edges + 1;
      mac_release_edges = 0;
      if (mac_reset_edges > MAC_RESET_GRACE) begin
        if (mac_in_tready !== 1'b0) begin
          report_error("mac_in_tready is not 0 while rst_mac_n is asserted");
        end
        if (mac_out_tvalid !== 1'b0) begin
          report_error("mac_out_tvalid is not 0 while rst_mac_n is asserted");
        end
      end
    end else begin
      mac_reset_edges = 0;
      mac_release_edges = mac_release_edges + 1;
      if (mac_release_edges <= 2 && mac_in_tready !== 1'b0) begin
        report_error("mac_in_tready rose within two clk_mac edges of the rst_mac_n release");
      end
    end

    if (rst_core_n !== 1'b1) begin
      core_reset_mac_edges = core_reset_mac_edges + 1;
      if (core_reset_mac_edges > CORE_TO_MAC_GRACE && mac_in_tready !== 1'b0) begin
        report_error("mac_in_tready is not 0 while rst_core_n is asserted");
      end
    end else begin
      core_reset_mac_edges = 0;
    end

    if (mbist_window && mac_cycle > mbist_start_mac + MBIST_MAC_GRACE && mac_in_tready !== 1'b0 &&
        mbist_first_violation < 0) begin
      mbist_first_violation = core_cycle;
    end

    if (outputs_checked && ($isunknown(mac_in_tready) || $isunknown(mac_out_tvalid))) begin
      report_error("mac_in_tready or mac_out_tvalid is unknown after reset");
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      core_reset_edges = core_reset_edges + 1;
      if (core_reset_edges > CORE_RESET_GRACE && phy_cell_valid !== 1'b0) begin
        report_error("phy_cell_valid is not 0 while rst_core_n is asserted");
      end
    end else begin
      if (core_reset_edges > 0) begin
        core_release_cycle = core_cycle;
      end
      core_reset_edges = 0;
    end

    if (mbist_window && core_cycle > mbist_start_core + MBIST_CORE_GRACE && phy_cell_valid !== 1'b0 &&
        mbist_first_violation < 0) begin
      mbist_first_violation = core_cycle;
    end

    if (outputs_checked && $isunknown(phy_cell_valid)) begin
      report_error("phy_cell_valid is unknown after reset");
    end
  end

  // ------------------------------------------------------------------
  // Sequences
  // ------------------------------------------------------------------

  task automatic phy_clear();
    phy_active = 1'b0;
    phy_symbol_count.delete();
    phy_symbol_frame.delete();
    phy_symbol_idle.delete();
    phy_cells.delete();
    phy_cell_loose.delete();
    phy_frame_first_symbol.delete();
    phy_frame_symbols.delete();
    phy_frame_cells.delete();
    phy_frame_close.delete();
    phy_frame_input_cycle.delete();
    phy_frame_first_strobe.delete();
    phy_frame_first_cell.delete();
    phy_frame_last_cell.delete();
    phy_frame_bits.delete();
    frame_input_pointer = 0;
    strobe_target = 0;
    strobes_lost = 0;
    last_strobe_cycle = 0;
    strobe_hold_until = 0;
    last_strobe_symbol = -1;
    strobe_queue.delete();
    check_symbol = 0;
    check_cell = 0;
    cells_left = 0;
    in_symbol = 1'b0;
    previous_symbol_done = -1000;
    wait_ready_edges = 0;
    late_reported = 1'b0;
    phy_sequence_start = core_cycle;
  endtask

  task automatic phy_add_frame(input int symbols, input int close_index);
    phy_frame_first_symbol.push_back(phy_symbol_count.size());
    phy_frame_symbols.push_back(symbols);
    phy_frame_cells.push_back(0);
    phy_frame_close.push_back(close_index);
    phy_frame_input_cycle.push_back(-1);
    phy_frame_first_strobe.push_back(-1);
    phy_frame_first_cell.push_back(-1);
    phy_frame_last_cell.push_back(-1);
    phy_frame_bits.push_back(0);
  endtask

  task automatic phy_add_symbol(input int count);
    int frame;
    frame = phy_frame_symbols.size() - 1;
    phy_symbol_count.push_back(count);
    phy_symbol_frame.push_back(frame);
    phy_symbol_idle.push_back(0);
    phy_frame_cells[frame] = phy_frame_cells[frame] + count;
  endtask

  // Frames of the loaded case, as far as the tracker and the model agree
  task automatic phy_load_frames(input int frame_limit);
    int symbol;
    int cell_index;
    int frames;
    int total;
    total = 0;
    for (int f = 0; f < track_frame_symbols.size(); f++) begin
      total = total + track_frame_symbols[f];
    end
    if (total != case_symbols.size()) begin
      report_error($sformatf("the stream closes %0d frames with %0d symbols, the model gives %0d symbols",
                             track_frame_symbols.size(), total, case_symbols.size()));
    end
    frames = track_frame_symbols.size();
    if (frame_limit < frames) begin
      frames = frame_limit;
    end
    symbol = 0;
    cell_index = 0;
    for (int f = 0; f < frames; f++) begin
      phy_add_frame(track_frame_symbols[f], track_frame_close[f]);
      for (int k = 0; k < track_frame_symbols[f] && symbol < case_symbols.size(); k++) begin
        phy_add_symbol(int'(case_symbols[symbol][15:0]));
        for (int c = 0; c < int'(case_symbols[symbol][15:0]) && cell_index < case_cells.size(); c++) begin
          phy_cells.push_back(case_cells[cell_index][15:0]);
          phy_cell_loose.push_back(1'b0);
          cell_index = cell_index + 1;
        end
        symbol = symbol + 1;
      end
    end
    if (frames == track_frame_symbols.size() && cell_index != case_cells.size()) begin
      report_error($sformatf("symbols.hex counts %0d cells, cells.hex holds %0d", cell_index, case_cells.size()));
    end
  endtask

  // Starts the loaded case: stream words up to word_limit, answers, and frames up to frame_limit
  task automatic start_case(input int word_limit, input int frame_limit);
    track_stream(case_mac_in);
    phy_clear();
    phy_load_frames(frame_limit);
    for (int i = 0; i < case_answers.size(); i++) begin
      expect_answers.push_back(case_answers[i]);
    end
    for (int i = 0; i < case_mac_in.size() && i < word_limit; i++) begin
      drive_word(case_mac_in[i], i);
    end
    phy_active = 1'b1;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_mac(input int cycles);
    repeat (cycles) begin
      @(posedge clk_mac);
    end
  endtask

  // Waits until the stream is sent, every answer and cell has arrived, then checks for silence
  task automatic wait_case_done(input string label, input longint limit_cycles);
    longint began;
    began = core_cycle;
    while (!(drive_queue.size() == 0 && !drive_presenting && expect_answers.size() == 0 && phy_done())) begin
      @(negedge clk_core);
      if (core_cycle - began > limit_cycles) begin
        report_error($sformatf("%s: timed out with %0d words to send, %0d answer words and %0d of %0d symbols outstanding",
                               label, drive_queue.size(), expect_answers.size(),
                               phy_symbol_count.size() - check_symbol, phy_symbol_count.size()));
        finish_run();
      end
    end
    wait_core(300);
    phy_active = 1'b0;
    $display("INFO %s: done at %0.1f ns, %0d cells, %0d first cells at the exact cycle", label,
             $realtime, check_cell, latency_exact_count);
  endtask

  // ------------------------------------------------------------------
  // Cuts by reset or MBIST
  // ------------------------------------------------------------------

  task automatic cut_begin(input int grace);
    phy_active = 1'b0;
    phy_cut = 1'b1;
    phy_cut_cycle = core_cycle;
    phy_cut_grace = grace;
    answer_tolerant = 1'b1;
    drive_keep_open_packet();
  endtask

  // Ends the cut: what the old stream still expected is dropped
  task automatic cut_end();
    wait_core(300);
    if (expect_answers.size() > 0) begin
      $display("INFO %0d expected answer words dropped by the cut", expect_answers.size());
    end
    expect_answers.delete();
    answer_in_progress = 1'b0;
    answer_tolerant = 1'b0;
    phy_clear();
    phy_cut = 1'b0;
  endtask

  task automatic check_ready_rises(input string label);
    longint began;
    began = mac_cycle;
    while (mac_in_tready !== 1'b1) begin
      @(negedge clk_mac);
      if (mac_cycle - began > READY_RISE_LIMIT + 6) begin
        report_error($sformatf("%s: mac_in_tready did not rise cells_within %0d clk_mac cycles of the release",
                               label, READY_RISE_LIMIT));
        return;
      end
    end
    $display("INFO %s: mac_in_tready rose %0d clk_mac cycles after the release", label, mac_cycle - began);
  endtask

  task automatic wait_stream_sent(input string label);
    longint began;
    began = mac_cycle;
    while (drive_queue.size() > 0 || drive_presenting) begin
      @(negedge clk_mac);
      if (mac_cycle - began > 200000) begin
        report_error($sformatf("%s: the stream was not accepted", label));
        finish_run();
      end
    end
  endtask

  // Waits until traffic runs: cells leave and the driver is inside a grant burst
  task automatic wait_mid_traffic(input int cells, input string label);
    longint began;
    int     first_cells;
    began = core_cycle;
    first_cells = phy_cells_total;
    while (!(phy_cells_total - first_cells >= cells && drive_packet_open && drive_packet_header[31:28] == 4'h1 &&
             drive_presenting && drive_queue.size() > 4 && drive_queue[0].word[32] == 1'b0)) begin
      @(negedge clk_core);
      if (core_cycle - began > 400000) begin
        report_error($sformatf("%s: traffic never reached the cut point", label));
        finish_run();
      end
    end
    $display("INFO %s: cut at %0.1f ns after %0d cells, inside the grant packet at word %0d", label, $realtime,
             phy_cells_total - first_cells, drive_last_index);
  endtask

  // ------------------------------------------------------------------
  // Bench-made packets on the general table
  // ------------------------------------------------------------------

  logic [31:0] general_values[0:7];

  task automatic general_write();
    drive_word({1'b0, 32'h2000_0009}, -1);
    drive_word({1'b0, 20'h0, GENERAL_TABLE}, -1);
    for (int i = 0; i < 8; i++) begin
      drive_word({i == 7, general_values[i]}, -1);
    end
  endtask

  task automatic general_read(input int first, input int count, input logic [7:0] tag, input bit zeros);
    drive_word({1'b0, 4'h3, 4'h0, tag, 16'h1}, -1);
    drive_word({1'b1, 8'h0, 8'(count - 1), 4'h0, 12'(GENERAL_TABLE + first)}, -1);
    expect_answers.push_back({1'b0, 4'h4, 4'h0, tag, 16'(count + 1)});
    for (int i = 0; i < count; i++) begin
      expect_answers.push_back({1'b0, zeros ? 32'h0 : general_values[first + i]});
    end
    expect_answers.push_back({1'b1, 16'h0, 16'(count)});
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [7:0] tag, ref logic [31:0] values[$]);
    drive_word({1'b0, 4'h3, 4'h0, tag, 16'h1}, -1);
    drive_word({1'b1, 8'h0, 8'(values.size() - 1), 4'h0, address}, -1);
    expect_answers.push_back({1'b0, 4'h4, 4'h0, tag, 16'(values.size() + 1)});
    for (int i = 0; i < values.size(); i++) begin
      expect_answers.push_back({1'b0, values[i]});
    end
    expect_answers.push_back({1'b1, 16'h0, 16'(values.size())});
  endtask

  task automatic wait_answers(input string label);
    longint began;
    began = mac_cycle;
    while (expect_answers.size() > 0 || drive_queue.size() > 0 || drive_presenting) begin
      @(negedge clk_mac);
      if (mac_cycle - began > 20000) begin
        report_error($sformatf("%s: %0d answer words never came", label, expect_answers.size()));
        expect_answers.delete();
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // TAP access
  // ------------------------------------------------------------------

  bit    tap_in_shift;
  string tap_place;

  // TDO is 0 outside the shift states; it changes on the falling edge, so it
  // is judged just after that edge, when tap_in_shift names the present state
  always @(negedge test_tck) begin
    #1;
    if (test_trst_n === 1'b1 && !tap_in_shift && test_tdo !== 1'b0) begin
      report_error($sformatf("test_tdo is not 0 outside Shift-IR and Shift-DR (%s)", tap_place));
    end
  end

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge test_tck);
    test_tms = tms;
    test_tdi = tdi;
    @(posedge test_tck);
    tdo = test_tdo;
  endtask

  task automatic tap_reset_logic();
    bit tdo;
    repeat (5) begin
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit tdo;
    tap_place = $sformatf("to Shift-IR for %h", instruction);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_in_shift = 1'b1;
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    tap_in_shift = 1'b0;
    tap_place = $sformatf("Exit1-IR to Run-Test/Idle after %h", instruction);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_place = "Run-Test/Idle";
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = 64'h0;
    tap_place = $sformatf("to Shift-DR (%0d bits)", length);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_in_shift = 1'b1;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_in_shift = 1'b0;
    tap_place = $sformatf("Exit1-DR to Run-Test/Idle after %0d bits", length);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_place = "Run-Test/Idle";
  endtask

  task automatic tap_check_ir_capture(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_shift_ir(instruction, captured);
    if (captured !== 4'b0001) begin
      report_error($sformatf("IR capture is %b, expected 0001", captured));
    end
  endtask

  task automatic tap_read_idcode(input string label);
    logic [63:0] value;
    tap_shift_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      report_error($sformatf("%s: IDCODE reads %08h, expected %08h", label, value[31:0], IDCODE_VALUE));
    end else begin
      $display("INFO %s: IDCODE %08h", label, value[31:0]);
    end
  endtask

  task automatic tap_check_bypass(input logic [3:0] instruction);
    tap_check_ir_capture(instruction);
    tap_check_bypass_dr(instruction);
  endtask

  // DR scan with the instruction already loaded
  task automatic tap_check_bypass_dr(input logic [3:0] instruction);
    logic [63:0] value;
    logic [63:0] pattern;
    pattern = 64'h0000_00C5_A93D_17E6;
    tap_shift_dr(40, pattern, value);
    if (value[39:0] !== {pattern[38:0], 1'b0}) begin
      report_error($sformatf("instruction %h: DR gives %010h for %010h, expected a one-bit bypass", instruction,
                             value[39:0], pattern[39:0]));
    end
  endtask

  // TMS steps outside the shift states, first step first
  task automatic tap_path(input int steps, input logic [15:0] tms_bits, input string place);
    bit tdo;
    tap_place = place;
    for (int i = 0; i < steps; i++) begin
      tap_step(tms_bits[i], 1'b0, tdo);
    end
  endtask

  // Shift-DR or Shift-IR for count bits from bit first of data_in, leaving on the last one
  task automatic tap_shift_part(input int first, input int count, input logic [63:0] data_in,
                                inout logic [63:0] data_out);
    bit tdo;
    tap_in_shift = 1'b1;
    for (int i = first; i < first + count; i++) begin
      tap_step(i == first + count - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_in_shift = 1'b0;
  endtask

  // IDCODE read through Pause-DR and Exit2-DR twice, entered from Capture-DR through Exit1-DR
  task automatic tap_read_idcode_paused();
    logic [63:0] value;
    value = 64'h0;
    tap_path(7, 16'b0000_0000_0010_0101, "Capture-DR to Exit1-DR, Pause-DR, Exit2-DR");
    tap_shift_part(0, 12, 64'h0, value);
    tap_path(3, 16'b0000_0000_0000_0010, "Exit1-DR, Pause-DR, Exit2-DR");
    tap_shift_part(12, 20, 64'h0, value);
    tap_path(4, 16'b0000_0000_0000_0110, "Exit1-DR, Pause-DR, Exit2-DR to Update-DR");
    tap_place = "Run-Test/Idle";
    if (value[31:0] !== IDCODE_VALUE) begin
      report_error($sformatf("IDCODE through the pause states reads %08h, expected %08h", value[31:0],
                             IDCODE_VALUE));
    end
  endtask

  // Instruction loaded in two parts through Pause-IR and Exit2-IR, captured bits read across the pause
  task automatic tap_load_ir_paused(input logic [3:0] instruction);
    logic [63:0] value;
    value = 64'h0;
    tap_path(4, 16'b0000_0000_0000_0011, "to Shift-IR");
    tap_shift_part(0, 2, {60'h0, instruction}, value);
    tap_path(4, 16'b0000_0000_0000_0100, "Exit1-IR, Pause-IR, Exit2-IR");
    tap_shift_part(2, 2, {60'h0, instruction}, value);
    tap_path(4, 16'b0000_0000_0000_0110, "Exit1-IR, Pause-IR, Exit2-IR to Update-IR");
    tap_place = "Run-Test/Idle";
    if (value[3:0] !== 4'b0001) begin
      report_error($sformatf("IR capture through the pause states is %b, expected 0001", value[3:0]));
    end
  endtask

  task automatic mbist_status(output logic [16:0] status);
    logic [63:0] value;
    tap_check_ir_capture(4'h3);
    tap_shift_dr(17, 64'h0, value);
    status = value[16:0];
  endtask

  task automatic mbist_start();
    logic [63:0] value;
    tap_check_ir_capture(4'h2);
    tap_shift_dr(1, 64'h1, value);
  endtask

  // ------------------------------------------------------------------
  // Power-up
  // ------------------------------------------------------------------

  task automatic power_up(input bit release_tap);
    rst_core_n = 1'b0;
    rst_mac_n = 1'b0;
    test_trst_n = 1'b0;
    test_tms = 1'b1;
    test_tdi = 1'b0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    test_scan_in = 8'h0;
    #147.3ns;
    rst_mac_n = 1'b1;
    #61.9ns;
    rst_core_n = 1'b1;
    if (release_tap) begin
      #13.7ns;
      test_trst_n = 1'b1;
    end
    wait_mac(40);
    outputs_checked = 1'b1;
    check_ready_rises("power-up");
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------

  task automatic run_plain_case(input string name, input longint limit_cycles);
    load_case(name);
    start_case(1 << 30, 1 << 30);
    wait_case_done(name, limit_cycles);
  endtask

  task automatic run_workload();
    longint first;
    longint last;
    longint bits;
    longint frames;
    real    mbps;
    strobe_continuous = 1'b1;
    run_plain_case("workload", 400000);
    if (phy_frame_cells.size() < 2) begin
      report_error("the workload has fewer than two frames, so no throughput can be measured");
      return;
    end
    first = phy_frame_first_cell[1];
    last = phy_frame_last_cell[phy_frame_cells.size() - 1];
    bits = 0;
    for (int f = 1; f < phy_frame_cells.size(); f++) begin
      bits = bits + phy_frame_bits[f];
    end
    frames = phy_frame_cells.size() - 1;
    if (first < 0 || last <= first) begin
      report_error("the workload frames after the first did not leave");
      mbps = 0.0;
    end else begin
      mbps = (bits * 1000.0) / ((last - first + 1) * period_ns);
      $display("INFO throughput over %0d frames after the first: %0d bits in %0d cycles", frames, bits,
               last - first + 1);
    end
    $display("FIGURE throughput_mbps %0.2f", mbps);
    if (mbps < THROUGHPUT_GOAL) begin
      report_error($sformatf("throughput %0.2f Mb/s is below the goal of %0.1f Mb/s", mbps, THROUGHPUT_GOAL));
    end
  endtask

  // One strobe while another is pending, then the status word that counts it
  task automatic run_exclusion();
    logic [31:0] status_words[$];
    overrun_symbol = 1;
    run_plain_case("exclusion", 400000);
    status_words = '{32'h0001_0000};
    read_expect(12'h422, 8'h51, status_words);
    wait_answers("strobe overrun");
  endtask

  // Idle output cycles inside each symbol: none where the band rule holds, the worst elsewhere is the figure
  task automatic run_band();
    int    worst;
    int    idle;
    int    broken;
    bit    met;
    string line;
    run_plain_case("band", 200000);
    worst = 0;
    broken = 0;
    for (int f = 0; f < phy_frame_symbols.size(); f++) begin
      line = "";
      for (int k = 0; k < phy_frame_symbols[f]; k++) begin
        idle = phy_symbol_idle[phy_frame_first_symbol[f] + k];
        met = band_rule_met(f, k);
        line = {line, met ? $sformatf(" %0d", idle) : $sformatf(" %0d*", idle)};
        if (met && idle > 0) begin
          report_error($sformatf("frame %0d symbol %0d meets the band rule but has %0d idle cycles", f, k, idle));
        end
        if (!met) begin
          broken = broken + 1;
          if (idle > worst) begin
            worst = idle;
          end
        end
      end
      $display("INFO band frame %0d: idle cycles per symbol%s", f, line);
    end
    $display("INFO band: %0d symbols break the band rule (marked *)", broken);
    if (broken == 0) begin
      report_error("no symbol of the band case breaks the band rule, so the figure measures nothing");
    end
    $display("FIGURE band_idle_cycles %0d", worst);
  endtask

  // The first answer waits until the ingress FIFO has filled behind it
  task automatic run_malformed();
    answer_counted_mode = 1'b1;
    answer_allow = 0;
    fork
      begin
        wait_mac(3000);
        answer_counted_mode = 1'b0;
      end
    join_none
    run_plain_case("malformed", 200000);
  endtask

  // A core reset pulse in mid-traffic, then a fresh checked case
  task automatic core_reset_in_traffic(input real pulse_ns, input string label);
    load_case("workload");
    start_case(1 << 30, 1 << 30);
    wait_mid_traffic(100, label);
    cut_begin(CORE_RESET_GRACE + 4);
    #1.3ns;
    rst_core_n = 1'b0;
    #(pulse_ns * 1ns);
    rst_core_n = 1'b1;
    check_ready_rises(label);
    wait_stream_sent(label);
    cut_end();
    run_plain_case("tables", 200000);
  endtask

  // A core reset while an answer word waits on mac_out
  task automatic core_reset_on_answer();
    longint began;
    for (int i = 0; i < 8; i++) begin
      general_values[i] = 32'hC0DE_0000 + 32'(i) * 32'h1111;
    end
    general_write();
    general_read(0, 8, 8'h21, 1'b0);
    answer_counted_mode = 1'b1;
    answer_allow = 3;
    began = mac_cycle;
    while (!(answer_allow == 0 && mac_out_tvalid === 1'b1)) begin
      @(negedge clk_mac);
      if (mac_cycle - began > 5000) begin
        report_error("the read-back answer did not start");
        finish_run();
      end
    end
    wait_mac(5);
    $display("INFO core reset with answer word %09h held on mac_out", {mac_out_tlast, mac_out_tdata});

    // held word, aborted trailer, then the request offered during the reset
    expect_answers.delete();
    expect_answers.push_back({1'b0, general_values[2]});
    expect_answers.push_back({1'b1, 32'h8000_0003});
    cut_begin(CORE_RESET_GRACE + 4);
    answer_tolerant = 1'b0;
    #2.9ns;
    rst_core_n = 1'b0;
    #100ns;
    general_read(4, 4, 8'h22, 1'b0);
    rst_core_n = 1'b1;
    check_ready_rises("core reset on an answer");
    wait_mac(30);
    if (mac_out_tvalid !== 1'b1 || mac_out_tdata !== general_values[2]) begin
      report_error("the held answer word did not stay on mac_out through the core reset");
    end
    answer_counted_mode = 1'b0;
    wait_answers("core reset on an answer");
    phy_clear();
    phy_cut = 1'b0;

    // strobes right after a core reset: the first four edges ignore it, a later one counts an underrun
    begin
      logic [31:0] status_words[$];
      #1.7ns;
      rst_core_n = 1'b0;
      #40ns;
      rst_core_n = 1'b1;
      while (core_reset_edges != 0 || core_release_cycle < 0) begin
        @(negedge clk_core);
      end
      manual_strobes.push_back(core_release_cycle + 2);
      manual_strobes.push_back(core_release_cycle + 40);
      wait_core(200);
      status_words = '{32'h0, 32'h0, 32'h0000_0001};
      read_expect(12'h420, 8'h23, status_words);
      wait_answers("underrun after a core reset");
    end
  endtask

  task automatic run_reset_core();
    answer_ready_pct = 100;
    core_reset_in_traffic(120.0, "core reset");
    core_reset_in_traffic(3.0, "short core reset");
    core_reset_on_answer();
  endtask

  // Frame cut by rst_mac_n: the grants before the cut one exactly, the cut one (when its burst
  // was cut) by loading only
  task automatic expect_cut_frame(input int frame, input int grant, input bit cut_inside);
    int symbol_base;
    int cell_base;
    int cells_before;
    int cells_within;
    phy_add_frame(track_frame_symbols[frame], -1);
    symbol_base = 0;
    cell_base = 0;
    for (int f = 0; f < frame; f++) begin
      for (int k = 0; k < track_frame_symbols[f]; k++) begin
        cell_base = cell_base + int'(case_symbols[symbol_base][15:0]);
        symbol_base = symbol_base + 1;
      end
    end
    for (int k = 0; k < track_frame_symbols[frame]; k++) begin
      cells_before = 0;
      for (int g = track_frame_first_grant[frame]; g < grant; g++) begin
        cells_before = cells_before + grant_cells(g, k);
      end
      cells_within = cut_inside ? grant_cells(grant, k) : 0;
      if (cells_before + cells_within > case_symbols[symbol_base + k]) begin
        report_error($sformatf("bench count %0d over the model's %0d cells in symbol %0d", cells_before + cells_within,
                               case_symbols[symbol_base + k], k));
      end
      phy_add_symbol(cells_before + cells_within);
      for (int c = 0; c < cells_before + cells_within; c++) begin
        phy_cells.push_back(case_cells[cell_base + c][15:0]);
        phy_cell_loose.push_back(c >= cells_before);
      end
      cell_base = cell_base + int'(case_symbols[symbol_base + k][15:0]);
    end
  endtask

  // rst_mac_n after the cuts stream was sent up to word_limit and the core had time to take it;
  // with resume set, the next frame's grant follows from the first cycle after the release
  task automatic mac_reset_after(input int word_limit, input int grant, input bit cut_inside, input bit resume,
                                 input string label);
    int symbol_base;
    int cell_base;
    load_case("cuts");
    track_stream(case_mac_in);
    if (track_frame_grants.size() < 2 || track_frame_grants[0] != 3 || track_frame_grants[1] != 1) begin
      report_error("the cuts case does not hold a frame of three grants and a frame of one");
      return;
    end
    start_case(word_limit, 0);
    wait_stream_sent(label);
    wait_core(1500);
    #2.1ns;
    rst_mac_n = 1'b0;
    $display("INFO %s: rst_mac_n asserted after word %0d at %0.1f ns", label, word_limit - 1, $realtime);
    wait_mac(MAC_RESET_GRACE + 1);
    drive_flush();
    expect_cut_frame(0, grant, cut_inside);
    if (resume) begin
      phy_add_frame(track_frame_symbols[1], track_frame_close[1]);
      symbol_base = track_frame_symbols[0];
      cell_base = 0;
      for (int k = 0; k < symbol_base; k++) begin
        cell_base = cell_base + int'(case_symbols[k][15:0]);
      end
      for (int k = 0; k < track_frame_symbols[1]; k++) begin
        phy_add_symbol(int'(case_symbols[symbol_base + k][15:0]));
        for (int c = 0; c < int'(case_symbols[symbol_base + k][15:0]); c++) begin
          phy_cells.push_back(case_cells[cell_base + c][15:0]);
          phy_cell_loose.push_back(1'b0);
        end
        cell_base = cell_base + int'(case_symbols[symbol_base + k][15:0]);
      end
      for (int i = track_grant_header[3]; i < case_mac_in.size(); i++) begin
        drive_word(case_mac_in[i], i);
      end
    end
    #150ns;
    rst_mac_n = 1'b1;
    phy_frame_input_cycle[0] = core_cycle;
    phy_active = 1'b1;
    check_ready_rises(label);
    wait_case_done(label, 400000);
  endtask

  // rst_mac_n inside a grant burst: earlier frames go out exactly, the cut frame keeps its shape
  task automatic run_reset_mac();
    int          grant;
    int          frame;
    int          cut_word;
    int          first_grant;
    longint      began;

    answer_ready_pct = 100;
    load_case("workload");
    track_stream(case_mac_in);
    frame = 1;
    if (track_frame_first_grant.size() < 2) begin
      report_error("the workload has no second frame to cut");
      return;
    end
    first_grant = track_frame_first_grant[frame];
    grant = first_grant + track_frame_grants[frame] - 1;
    cut_word = track_grant_header[grant] + 2 + track_grant_burst[grant] / 2;
    start_case(cut_word, frame);

    // let frame 0 drain while the burst of the cut grant waits half sent
    began = core_cycle;
    while (phy_cells_total < 200) begin
      @(negedge clk_core);
      if (core_cycle - began > 400000) begin
        report_error("reset_mac: the first frame never left");
        finish_run();
      end
    end
    wait_core(2000);
    drive_word(case_mac_in[cut_word], cut_word);
    @(posedge clk_mac);
    #2.1ns;
    rst_mac_n = 1'b0;
    $display("INFO rst_mac_n asserted inside the burst of grant %0d at %0.1f ns", grant, $realtime);
    wait_mac(MAC_RESET_GRACE + 1);
    drive_flush();
    expect_answers.delete();
    answer_in_progress = 1'b0;

    expect_cut_frame(frame, grant, 1'b1);

    // first access after the release is a header
    for (int i = 0; i < 8; i++) begin
      general_values[i] = 32'h5EED_0000 + 32'(i) * 32'h0101;
    end
    general_write();
    general_read(0, 8, 8'h31, 1'b0);
    #150ns;
    rst_mac_n = 1'b1;
    phy_frame_input_cycle[frame] = core_cycle;
    phy_active = 1'b1;
    check_ready_rises("mac reset in a burst");
    wait_case_done("cut frame", 400000);

    // rst_mac_n while an answer word waits on mac_out
    general_read(0, 8, 8'h32, 1'b0);
    answer_counted_mode = 1'b1;
    answer_allow = 3;
    began = mac_cycle;
    while (!(answer_allow == 0 && mac_out_tvalid === 1'b1)) begin
      @(negedge clk_mac);
      if (mac_cycle - began > 5000) begin
        report_error("the read-back answer did not start");
        finish_run();
      end
    end
    wait_mac(5);
    #3.3ns;
    rst_mac_n = 1'b0;
    wait_mac(MAC_RESET_GRACE + 1);
    expect_answers.delete();
    answer_in_progress = 1'b0;
    general_read(2, 5, 8'h33, 1'b0);
    #80ns;
    rst_mac_n = 1'b1;
    answer_counted_mode = 1'b0;
    check_ready_rises("mac reset on an answer");
    wait_answers("mac reset on an answer");

    // between two grants of an open frame: the frame closes after the grant sent in full
    load_case("cuts");
    track_stream(case_mac_in);
    mac_reset_after(track_grant_header[1], 1, 1'b0, 1'b0, "mac reset between grants");

    // after the descriptor of a grant whose burst has not begun: zero information bits, frame closed,
    // and a grant sent right after the release starts the next frame
    mac_reset_after(track_grant_header[2] + 2, 2, 1'b1, 1'b1, "mac reset before a burst");

    // the next case from the same state, counters included
    phy_clear();
    run_plain_case("tables", 200000);
  endtask

  task automatic run_mbist();
    logic [16:0] status;
    longint      capture_time;
    longint      began;
    int          polls;

    answer_ready_pct = 100;
    tap_reset_logic();
    mbist_status(status);
    if (status !== 17'h0) begin
      report_error($sformatf("MBIST status before any start is %05h, expected 0", status));
    end

    load_case("workload");
    start_case(1 << 30, 1 << 30);
    wait_mid_traffic(100, "mbist");
    mbist_start();
    mbist_start_core = core_cycle;
    mbist_start_mac = mac_cycle;
    mbist_first_violation = -1;
    mbist_window = 1'b1;
    cut_begin(MBIST_CORE_GRACE);

    polls = 0;
    began = core_cycle;
    status = 17'h1;
    while (status[1] !== 1'b1) begin
      capture_time = core_cycle;
      mbist_status(status);
      polls = polls + 1;
      if (polls == 1 && status[1:0] !== 2'b01) begin
        report_error($sformatf("MBIST status right after the start is %05h, expected running", status));
      end
      // the status lags the controller by a few TCK cycles, so the hold is judged with a margin
      if (status[0] === 1'b1 && mbist_first_violation >= 0 && mbist_first_violation < capture_time - 64) begin
        report_error("mac_in_tready or phy_cell_valid was 1 while MBIST ran");
        mbist_first_violation = 1 << 62;
      end
      if (core_cycle - began > 200000) begin
        report_error("MBIST did not finish cells_within 200,000 cycles");
        finish_run();
      end
    end
    mbist_window = 1'b0;
    $display("INFO MBIST done after about %0d cycles, status %05h", core_cycle - mbist_start_core, status);
    if (status[0] !== 1'b0 || status[2] !== 1'b0 || status[16:3] !== 14'h0) begin
      report_error($sformatf("MBIST status %05h: running %b, fail %b, per-SRAM fails %04h", status, status[0],
                             status[2], status[16:3]));
    end
    wait_stream_sent("mbist");
    cut_end();

    // the general table holds the last march pattern, all zero
    general_read(0, 8, 8'h41, 1'b1);
    wait_answers("after MBIST");
    run_plain_case("tables", 200000);

    // a core reset during MBIST aborts it and clears the status
    mbist_start();
    wait_core(500);
    mbist_status(status);
    if (status[0] !== 1'b1) begin
      report_error($sformatf("second MBIST start: status %05h, expected running", status));
    end
    #3.1ns;
    rst_core_n = 1'b0;
    #50ns;
    rst_core_n = 1'b1;
    wait_core(50);
    mbist_status(status);
    if (status !== 17'h0) begin
      report_error($sformatf("MBIST status after a core reset during MBIST is %05h, expected 0", status));
    end
  endtask

  task automatic run_tap();
    bit tdo;
    // the first TCK edge after test_trst_n rises already moves the state machine
    @(negedge test_tck);
    test_tms = 1'b0;
    test_tdi = 1'b0;
    #5ns;
    test_trst_n = 1'b1;
    @(posedge test_tck);
    tap_read_idcode("first edge after test_trst_n");
    tap_check_ir_capture(4'hF);
    tap_check_bypass(4'hF);
    tap_check_bypass(4'h7);
    tap_check_bypass(4'h0);
    tap_check_ir_capture(4'h1);
    tap_read_idcode("IDCODE instruction");

    // Test-Logic-Reset selects IDCODE
    tap_check_ir_capture(4'hF);
    tap_reset_logic();
    tap_read_idcode("after Test-Logic-Reset");

    // test_trst_n in the middle of a scan
    tap_check_ir_capture(4'hF);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_in_shift = 1'b1;
    repeat (3) begin
      tap_step(1'b0, 1'b1, tdo);
    end
    @(negedge test_tck);
    test_tms = 1'b0;
    #3ns;
    test_trst_n = 1'b0;
    tap_in_shift = 1'b0;
    #11ns;
    test_trst_n = 1'b1;
    @(posedge test_tck);
    tap_read_idcode("after test_trst_n in a scan");

    // Pause and Exit2 states keep the shift going
    tap_check_ir_capture(4'h1);
    tap_read_idcode_paused();
    tap_load_ir_paused(4'h7);
    tap_check_bypass_dr(4'h7);

    // Update-IR with no shift loads the capture value 0001, which is IDCODE
    tap_path(5, 16'b0000_0000_0001_1011, "Capture-IR to Exit1-IR to Update-IR");
    tap_path(1, 16'b0000_0000_0000_0000, "Run-Test/Idle");
    tap_read_idcode("Update-IR without a shift");

    // MBIST status at rest
    begin
      logic [16:0] status;
      mbist_status(status);
      if (status !== 17'h0) begin
        report_error($sformatf("MBIST status at rest is %05h", status));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  initial begin : watchdog
    #20ms;
    report_error("watchdog: the run passed 20 ms of simulated time");
    finish_run();
  end

  initial begin : main
    int unsigned seed_value;
    error_count = 0;
    period_ns = 8.695;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    core_high_ps = $rtoi(period_ns * 500.0);
    core_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - core_high_ps;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed_value = 1;
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    drive_random = 32'h1234_5677 ^ (seed_value * 32'h9E37_79B9);
    answer_random = 32'h0BAD_F00D ^ (seed_value * 32'h85EB_CA6B);
    phy_random = 32'h2545_F491 ^ (seed_value * 32'hC2B2_AE35);

    drive_queue.delete();
    drive_presenting = 1'b0;
    drive_flush_request = 1'b0;
    drive_packet_open = 1'b0;
    drive_packet_header = 32'h0;
    drive_accepted = 0;
    drive_last_index = -1;
    expect_answers.delete();
    answer_tolerant = 1'b0;
    answer_in_progress = 1'b0;
    answer_received = 0;
    answer_aborts = 0;
    answer_counted_mode = 1'b0;
    answer_allow = 0;
    answer_hold_pending = 1'b0;
    phy_cut = 1'b0;
    phy_hold_pending = 1'b0;
    phy_cells_total = 0;
    latency_exact_count = 0;
    last_ready_low = -1;
    mac_reset_edges = 0;
    mac_release_edges = 100;
    core_reset_mac_edges = 0;
    core_reset_edges = 0;
    outputs_checked = 1'b0;
    mbist_window = 1'b0;
    mbist_first_violation = -1;
    tap_in_shift = 1'b0;
    tap_place = "Test-Logic-Reset";
    core_release_cycle = -1;
    manual_strobes.delete();
    phy_clear();

    drive_gap_pct = 0;
    answer_ready_pct = 100;
    phy_ready_pct = 100;
    strobe_continuous = 1'b0;
    check_no_gap = 1'b1;
    check_exact_latency = 1'b1;
    strobe_slack = 0;
    overrun_symbol = -1;

    case (test_name)
      "random": begin
        drive_gap_pct = 35;
        answer_ready_pct = 60;
      end
      "tables": begin
        drive_gap_pct = 10;
        answer_ready_pct = 50;
      end
      "malformed": begin
        drive_gap_pct = 20;
        answer_ready_pct = 70;
      end
      "stalls": begin
        drive_gap_pct = 20;
        answer_ready_pct = 80;
        phy_ready_pct = 60;
      end
      "band": begin
        check_no_gap = 1'b0;
        strobe_slack = BAND_STROBE_SLACK;
      end
      default: begin
      end
    endcase

    // diagnosis only: the listed runs use none of these
    void'($value$plusargs("drive_gap=%d", drive_gap_pct));
    void'($value$plusargs("answer_ready=%d", answer_ready_pct));
    void'($value$plusargs("phy_ready=%d", phy_ready_pct));
    if (phy_ready_pct < 100) begin
      check_no_gap = 1'b0;
      check_exact_latency = 1'b0;
    end

    $display("INFO run %s, clk_core period %0.3f ns (%0d + %0d ps)", test_name, period_ns, core_high_ps,
             core_low_ps);
    power_up(test_name != "tap");

    case (test_name)
      "workload": begin
        run_workload();
      end
      "random": begin
        run_plain_case("random", 200000);
      end
      "short_grants": begin
        run_plain_case("short_grants", 400000);
      end
      "exclusion": begin
        run_exclusion();
      end
      "tables": begin
        run_plain_case("tables", 200000);
      end
      "band": begin
        run_band();
      end
      "malformed": begin
        run_malformed();
      end
      "stalls": begin
        run_plain_case("random", 400000);
        run_plain_case("exclusion", 400000);
      end
      "reset_core": begin
        run_reset_core();
      end
      "reset_mac": begin
        run_reset_mac();
      end
      "mbist": begin
        run_mbist();
      end
      "tap": begin
        run_tap();
      end
      default: begin
        report_error($sformatf("unknown run %s", test_name));
      end
    endcase

    wait_core(200);
    finish_run();
  end

endmodule
