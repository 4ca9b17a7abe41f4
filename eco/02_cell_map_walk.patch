Release 1.2 minislot walk: a cell map per grant list written by the loader (one bit per granted minislot where a
read of the walk starts, one bit per grant that holds such a minislot, and the list's first group of 16 minislots
with a set bit), parallel grant lasts and profiles, and a walker that keeps the bits not yet read of one group of
16 minislots in a register and takes the lowest of them for each read, with the model of the walk. The map and the
grant fields of the walker's list are registered, so that the list select stays out of the walker's paths, and the
grant of each read is chosen between two candidates from registers. Applied by make to a copy of the sources after
the testbench patch.

diff --git a/design.json b/design.json
index 7576404..19f6e74 100644
--- a/design.json
+++ b/design.json
@@ -4,6 +4,7 @@
     "rtl/cwmb_pkg.sv",
     "rtl/bit_loader.sv",
     "rtl/bit_packer.sv",
+    "rtl/cell_map.sv",
     "rtl/cell_output.sv",
     "rtl/cell_path.sv",
     "rtl/clock_gate.sv",
diff --git a/model/README.rst b/model/README.rst
index f041dae..7073783 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -14,7 +14,9 @@ ascending minislots, the end of M, frame end and the implicit end at the 16th gr
 space with its dropped writes, the codeword plan, the LDPC encoder of the three codes with the
 stand-in base matrices, the loading and read orders with pilots, exclusion and L = 0, and the
 strobe order of the PHY port at event level (one symbol a strobe, an underrun when no frame is
-ready).
+ready). It also lists the MAP reads of the interleaver's minislot walk for each symbol, both the
+release 1.1 walk over every word of the grants and the walk over the frame's cell map (one bit per
+granted minislot with D != 0), including a change from the first to the second in mid-symbol.
 
 A profile counts as in use from the grant that names it until its frame has been sent. The model
 has no timing, so it cannot tell when a closed frame has been sent. A write that would depend on
@@ -31,7 +33,12 @@ Run the self-check from the repository root::
 It checks that every codeword satisfies the full parity-check matrix of its code (built row by row,
 apart from the encoder), that each plan covers exactly its capacity, that the read order is a
 permutation of the loading order, that PHY cells mapped back through both orders give valid
-codewords, and the receive, dispatcher and strobe rules on small streams. It prints
+codewords, and the receive, dispatcher and strobe rules on small streams. On directed and random
+frames (gaps between grants, odd starts, even ends, every loading, exclusion and pilot pattern) it
+checks that each walk covers every data position of every symbol exactly once and in read order,
+with the running minislot base of the specification, that every read of the cell-map walk holds a
+minislot with D != 0, and that a read without a cell in a symbol holds only pilot-only minislots of
+a pilot symbol. It prints
 ``SELFTEST PASS`` and exits 0, or lists the failures and exits 1.
 
 Generators
diff --git a/model/cwmb_model.py b/model/cwmb_model.py
index 64ba348..095516b 100644
--- a/model/cwmb_model.py
+++ b/model/cwmb_model.py
@@ -322,6 +322,99 @@ class Frame:
         self.cells = frame_cells(self.grants, self.symbols)
 
 
+# ------------------------------------------------------------------
+# Interleaver minislot walk
+# ------------------------------------------------------------------
+
+# A read is (profile, word, lanes, end): lanes bit 0 reads minislot 2 word, bit 1 minislot 2 word + 1.
+# An end marker reads no lane.
+END_MARKER = (0, 0, 0, True)
+
+
+def cell_map(grants, symbols):
+    """Cell map of a frame: bit m set for a granted minislot m with D != 0."""
+    bits = 0
+    for grant in grants:
+        for index, entry in enumerate(grant.entries):
+            if minislot_data_cells(entry, symbols, grant.patterns):
+                bits |= 1 << (grant.start + index)
+    return bits
+
+
+def grant_holding(grants, minislot):
+    for grant in grants:
+        if grant.start <= minislot < grant.start + grant.count:
+            return grant
+    return None
+
+
+def plain_read(grants, grant_number, minislot):
+    """Release 1.1 read at minislot of grant grant_number, and the grant number and minislot that follow."""
+    grant = grants[grant_number]
+    last = grant.start + grant.count - 1
+    grant_end = (minislot >> 1) == (last >> 1)
+    lanes = (0 if minislot & 1 else 1) | (2 if minislot & 1 or not grant_end or last & 1 else 0)
+    end = grant_end and grant_number == len(grants) - 1
+    if not grant_end:
+        return (grant.profile, minislot >> 1, lanes, end), grant_number, (minislot | 1) + 1
+    if end:
+        return (grant.profile, minislot >> 1, lanes, end), None, None
+    return (grant.profile, minislot >> 1, lanes, end), grant_number + 1, grants[grant_number + 1].start
+
+
+def map_read(grants, bits, position):
+    """Release 1.2 read: the first set map bit at or after position, and the next position."""
+    masked = (bits >> position) << position
+    if masked == 0:
+        return END_MARKER, None
+    index = (masked & -masked).bit_length() - 1
+    last_set = bits.bit_length() - 1
+    grant = grant_holding(grants, index)
+    grant_last = index == grant.start + grant.count - 1
+    high = bool(index & 1) or not grant_last
+    lanes = (0 if index & 1 else 1) | (2 if high else 0)
+    end = last_set == index or (not index & 1 and high and last_set == index + 1)
+    following = index + 1 if (not index & 1 and grant_last) else (index | 1) + 1
+    return (grant.profile, index >> 1, lanes, end), None if end else following
+
+
+def walk_symbol(grants, bits, switch_after=None):
+    """Reads of one symbol. The walk is plain for switch_after reads (all when None), then uses the map.
+
+    The position kept across the switch is the next unread minislot, as in the RTL.
+    """
+    reads = []
+    grant_number = 0
+    position = grants[0].start
+    while True:
+        if switch_after is None or len(reads) < switch_after:
+            read, grant_number, position = plain_read(grants, grant_number, position)
+        else:
+            read, position = map_read(grants, bits, position)
+        reads.append(read)
+        if read[3]:
+            return reads
+
+
+def walk_frame(grants, symbols, map_mode=True):
+    """Reads per symbol of the 1.2 walk in map mode, or of the 1.1 walk."""
+    bits = cell_map(grants, symbols)
+    return [walk_symbol(grants, bits, 0 if map_mode else None) for _ in range(symbols)]
+
+
+def read_minislots(read):
+    _, word, lanes, _ = read
+    return [2 * word + lane for lane in range(2) if (lanes >> lane) & 1]
+
+
+def pilot_only(entry, symbol, patterns):
+    """Every non-excluded column is a pilot column of the entry's pattern, and symbol is a pilot symbol."""
+    loading, pattern, exclusion = entry_fields(entry)
+    columns_mask, symbols_mask = patterns[pattern]
+    open_columns = ~exclusion & 0xFF
+    return loading != 0 and open_columns & ~columns_mask == 0 and (symbols_mask >> symbol) & 1 == 1
+
+
 # ------------------------------------------------------------------
 # MAC receive framing
 # ------------------------------------------------------------------
@@ -766,6 +859,173 @@ def selftest_round_trip(rng, failures):
         position += info + n - k
 
 
+def walk_grant(start, count, profile, entries, symbols, patterns):
+    return Grant(start, count, profile, entries, [], symbols, patterns)
+
+
+def random_walk_frame(rng):
+    symbols = rng.choice([1, 2, 4, 4, 8, rng.randint(1, 32)])
+    minislots = min(256, FRAME_POSITIONS // symbols)
+    patterns = random_patterns(rng)
+    # Pattern 7 has every symbol but the first as a pilot symbol, so pilot-only minislots keep D > 0
+    patterns[7] = (rng.getrandbits(8) | 1, 0xFFFFFFFE)
+    empty_share = rng.choice([0.0, 0.3, 0.7, 0.95, 1.0])
+    grants = []
+    start = rng.choice([0, 0, 1, rng.randint(0, 20)])
+    while start < minislots and len(grants) < GRANTS_PER_FRAME:
+        count = rng.randint(1, min(rng.choice([1, 2, 5, 40]), minislots - start))
+        entries = []
+        for _ in range(count):
+            pattern = rng.randint(0, 7)
+            exclusion = rng.choice([0, 0, rng.getrandbits(8), 0xFF, ~patterns[pattern][0] & 0xFF])
+            loading = 0 if rng.random() < empty_share else rng.randint(0, 15)
+            entries.append(loading | (pattern << 4) | (exclusion << 8))
+        grants.append(walk_grant(start, count, rng.randint(0, 6), entries, symbols, patterns))
+        start += count + rng.choice([0, 0, 0, 1, 2, 3, 8])
+    return grants, symbols, patterns
+
+
+def check_walk(grants, symbols, patterns, reads, map_from, name, failures, tally):
+    """Coverage, order, base and cost of one symbol's reads against the loading and read orders.
+
+    Reads from number map_from on are held to the map walk's rules (None: a 1.1 walk).
+    """
+    symbol = reads[0]
+    reads = reads[1]
+    bits = cell_map(grants, symbols)
+    data_cells = {}
+    base_of = {}
+    running = 0
+    for grant in grants:
+        for index, entry in enumerate(grant.entries):
+            minislot = grant.start + index
+            data_cells[minislot] = minislot_data_cells(entry, symbols, patterns)
+            base_of[minislot] = running
+            running += data_cells[minislot]
+
+    ends = [read[3] for read in reads]
+    check(ends.count(True) == 1 and ends[-1], f"{name}: symbol {symbol} has ends {ends}", failures)
+
+    walked = []
+    running = 0
+    for number, read in enumerate(reads):
+        profile = read[0]
+        minislots = read_minislots(read)
+        holders = {id(grant_holding(grants, minislot)) for minislot in minislots}
+        for minislot in minislots:
+            grant = grant_holding(grants, minislot)
+            if grant is None:
+                failures.append(f"{name}: symbol {symbol} reads minislot {minislot}, which is not granted")
+                return
+            check(grant.profile == profile, f"{name}: minislot {minislot} read with profile {profile}", failures)
+            if data_cells[minislot]:
+                check(running == base_of[minislot],
+                      f"{name}: symbol {symbol} minislot {minislot} base {running}, expected {base_of[minislot]}",
+                      failures)
+            running += data_cells[minislot]
+            walked.append(minislot)
+        check(len(holders) <= 1, f"{name}: one read spans two grants", failures)
+
+        if map_from is not None and number >= map_from:
+            cells = [minislot for minislot in minislots
+                     if any(is_data_position(grant_holding(grants, minislot).entries[minislot - grant_holding(
+                         grants, minislot).start], column, symbol, patterns) for column in range(8))]
+            if not minislots:
+                passed = max(walked) + 1 if walked else 0
+                check(read[3] and bits >> passed == 0,
+                      f"{name}: symbol {symbol} has an end marker before a set map bit", failures)
+            else:
+                check(any(data_cells[minislot] for minislot in minislots),
+                      f"{name}: symbol {symbol} reads word {read[1]} with D = 0 only", failures)
+            if minislots and not cells:
+                tally["pilot_only"] = tally.get("pilot_only", 0) + 1
+                for minislot in minislots:
+                    grant = grant_holding(grants, minislot)
+                    entry = grant.entries[minislot - grant.start]
+                    check(data_cells[minislot] == 0 or pilot_only(entry, symbol, patterns),
+                          f"{name}: symbol {symbol} read of minislot {minislot} without a cell is not pilot-only",
+                          failures)
+
+    check(walked == sorted(set(walked)), f"{name}: symbol {symbol} minislots not ascending once: {walked}",
+          failures)
+    expected = [(grant.start + index, column, symbol)
+                for grant in grants for index, entry in enumerate(grant.entries) for column in range(8)
+                if is_data_position(entry, column, symbol, patterns)]
+    got = []
+    for minislot in walked:
+        grant = grant_holding(grants, minislot)
+        entry = grant.entries[minislot - grant.start]
+        got.extend((minislot, column, symbol) for column in range(8)
+                   if is_data_position(entry, column, symbol, patterns))
+    check(got == expected, f"{name}: symbol {symbol} covers {len(got)} positions, expected {len(expected)} in order",
+          failures)
+
+
+def check_frame_walks(grants, symbols, patterns, name, failures, tally, switches=()):
+    bits = cell_map(grants, symbols)
+    plain = walk_frame(grants, symbols, map_mode=False)
+    mapped = walk_frame(grants, symbols, map_mode=True)
+    for symbol in range(symbols):
+        check_walk(grants, symbols, patterns, (symbol, plain[symbol]), None, f"{name} 1.1", failures, tally)
+        check_walk(grants, symbols, patterns, (symbol, mapped[symbol]), 0, f"{name} map", failures, tally)
+        check(len(mapped[symbol]) <= len(plain[symbol]), f"{name}: map walk reads more than 1.1", failures)
+        tally["skipped"] = tally.get("skipped", 0) + len(plain[symbol]) - len(mapped[symbol])
+    for switch_after in switches:
+        reads = walk_symbol(grants, bits, switch_after)
+        check_walk(grants, symbols, patterns, (0, reads), switch_after, f"{name} switch after {switch_after}",
+                   failures, tally)
+
+
+def selftest_walk(rng, failures):
+    tally = {}
+
+    # First grant above 0, a gap after an odd and after an even minislot, over a stale pattern of set bits
+    symbols = 2
+    patterns = [(0, 0)] * 8
+    full = [4] * 16
+    grants = [walk_grant(10, 4, 1, full[:4], symbols, patterns),
+              walk_grant(16, 2, 2, [0, 4], symbols, patterns),
+              walk_grant(20, 2, 3, full[:2], symbols, patterns),
+              walk_grant(25, 3, 1, full[:3], symbols, patterns)]
+    check(cell_map(grants, symbols) == 0b1110_0011_0010_0011_1100_0000_0000, "gap frame has a wrong cell map",
+          failures)
+    check_frame_walks(grants, symbols, patterns, "gaps", failures, tally, switches=range(8))
+
+    # Last set minislot even after an odd one: the odd read must not end the symbol
+    entries = [4 if minislot in (11, 12) else 0 for minislot in range(16)]
+    grants = [walk_grant(0, 16, 1, entries, symbols, patterns)]
+    mapped = walk_frame(grants, symbols)[0]
+    check(mapped == [(1, 5, 2, False), (1, 6, 3, True)], f"odd then even reads {mapped}", failures)
+    check_frame_walks(grants, symbols, patterns, "odd-even", failures, tally, switches=range(10))
+
+    # Word shared by two grants, and a switch from the 1.1 walk before every read
+    grants = [walk_grant(0, 5, 1, full[:5], 4, patterns), walk_grant(5, 5, 2, full[:5], 4, patterns)]
+    mapped = walk_frame(grants, 4)[0]
+    check([read[:3] for read in mapped] == [(1, 0, 3), (1, 1, 3), (1, 2, 1), (2, 2, 2), (2, 3, 3), (2, 4, 3)],
+          f"shared word reads {mapped}", failures)
+    check_frame_walks(grants, 4, patterns, "shared", failures, tally, switches=range(7))
+
+    # No set bit: one end marker per symbol
+    grants = [walk_grant(0, 100, 2, [0] * 100, 4, patterns)]
+    check(walk_frame(grants, 4) == [[END_MARKER]] * 4, "frame without cells is not one marker a symbol", failures)
+
+    # Every open column a pilot in every symbol: D = 0, no bit
+    patterns_all = [(0, 0), (0, 0), (0, 0), (0xFF, 0x0F)] + [(0, 0)] * 4
+    grants = [walk_grant(0, 2, 0, [6 | (3 << 4), 6], 4, patterns_all)]
+    check(cell_map(grants, 4) == 0b10, "minislot with pilots in every symbol has a map bit", failures)
+
+    for trial in range(300):
+        grants, symbols, patterns = random_walk_frame(rng)
+        if not grants:
+            continue
+        check_frame_walks(grants, symbols, patterns, f"walk trial {trial}", failures, tally,
+                          switches=[rng.randint(0, 12) for _ in range(3)])
+        if len(failures) > 20:
+            return
+    check(tally.get("pilot_only", 0) > 0, "no random frame had a read without a cell in the map walk", failures)
+    check(tally.get("skipped", 0) > 0, "no random frame let the map walk skip a read", failures)
+
+
 def selftest_receive(failures):
     grant = packet(TYPE_GRANT, 1, [grant_descriptor(0, 1, 0, 1), 5, 6])
     check(mac_receive(grant) == [word for word, _ in grant], "well-formed packet changed", failures)
@@ -819,6 +1079,7 @@ def selftest(seed=1):
     selftest_loading(rng, failures)
     selftest_stream(rng, failures)
     selftest_round_trip(rng, failures)
+    selftest_walk(rng, failures)
     selftest_receive(failures)
     selftest_dispatch(failures)
     for text in failures[:20]:
diff --git a/rtl/bit_loader.sv b/rtl/bit_loader.sv
index 8c9997a..f9c5fb8 100644
--- a/rtl/bit_loader.sv
+++ b/rtl/bit_loader.sv
@@ -39,6 +39,13 @@ module bit_loader #(
   output logic [7:0]   grant_last,
   output logic [2:0]   grant_profile,
 
+  output logic         cell_map_write,
+  output logic [1:0]   cell_map_list,
+  output logic [7:0]   cell_map_minislot,
+  output logic         cell_map_bit,
+  output logic [3:0]   cell_map_grant,
+  output logic         cell_map_close,
+
   input  logic         release_valid,
   input  logic [1:0]   release_list,
   input  logic         release_frame,
@@ -280,6 +287,7 @@ module bit_loader #(
   logic [2:0]  pipe_valid_q;
   logic [2:0]  pipe_read_q;
   logic [2:0]  pipe_half_q;
+  logic [6:0]  pipe_word_q [3];
   logic [2:0]  pipe_grant_end_q;
   logic [2:0]  pipe_close_q;
   logic        entry_valid_q;
@@ -289,6 +297,8 @@ module bit_loader #(
   logic [5:0]  entry_cells_q;
   logic        entry_grant_end_q;
   logic        entry_close_q;
+  logic        entry_read_q;
+  logic [7:0]  entry_minislot_q;
   logic [3:0]  loading;
   logic [8:0]  data_cells;
   /* verilator lint_off UNUSEDSIGNAL */
@@ -299,6 +309,13 @@ module bit_loader #(
   logic [8:0]  item_cells_q;
   logic        item_grant_end_q;
   logic        item_close_q;
+  logic        item_read_q;
+  logic [7:0]  item_minislot_q;
+  logic [1:0]  cell_map_list_q;
+  logic [3:0]  cell_map_grant_q;
+  logic        previous_open_q;
+  logic        previous_cells_q;
+  logic        item_has_cells;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -317,17 +334,24 @@ module bit_loader #(
     pipe_half_q      <= {pipe_half_q[1:0], request_half_q};
     pipe_grant_end_q <= {pipe_grant_end_q[1:0], request_grant_end_q};
     pipe_close_q     <= {pipe_close_q[1:0], request_close_q};
+    pipe_word_q[0]   <= request_addr_q[6:0];
+    pipe_word_q[1]   <= pipe_word_q[0];
+    pipe_word_q[2]   <= pipe_word_q[1];
 
     entry_q         <= read_entry;
     entry_columns_q <= cfg_pilot_cols[8*read_entry[6:4] +: 8];
     entry_cells_q   <= pilot_column_cells[6*read_entry[6:4] +: 6];
     entry_grant_end_q <= pipe_grant_end_q[2];
     entry_close_q     <= pipe_close_q[2];
+    entry_read_q      <= pipe_read_q[2];
+    entry_minislot_q  <= {pipe_word_q[2], pipe_half_q[2]};
 
     item_loading_q   <= loading;
     item_cells_q     <= data_cells;
     item_grant_end_q <= entry_grant_end_q;
     item_close_q     <= entry_close_q;
+    item_read_q      <= entry_read_q;
+    item_minislot_q  <= entry_minislot_q;
   end
 
   // Markers read nothing and carry an empty entry
@@ -351,6 +375,41 @@ module bit_loader #(
     .column_base     (column_base)
   );
 
+  // ------------------------------------------------------------------
+  // Cell map write: one bit per granted minislot where a walk read starts
+  // ------------------------------------------------------------------
+
+  // Items reach this stage in frame order, so the list and the grant index follow the closes and grant ends
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cell_map_list_q  <= '0;
+      cell_map_grant_q <= '0;
+      previous_open_q  <= 1'b0;
+      previous_cells_q <= 1'b0;
+    end else begin
+      if (cell_map_close) begin
+        cell_map_list_q  <= (cell_map_list_q == 2'd2) ? 2'd0 : cell_map_list_q + 2'd1;
+        cell_map_grant_q <= '0;
+      end else if (cell_map_write && item_grant_end_q) begin
+        cell_map_grant_q <= cell_map_grant_q + 4'd1;
+      end
+
+      if (item_valid_q) begin
+        previous_open_q  <= item_read_q & ~item_grant_end_q;
+        previous_cells_q <= item_has_cells;
+      end
+    end
+  end
+
+  // An odd minislot after an even one of its own grant with cells is read with that word, so it starts no read
+  assign item_has_cells    = (item_cells_q != 9'd0);
+  assign cell_map_write    = item_valid_q & item_read_q;
+  assign cell_map_list     = cell_map_list_q;
+  assign cell_map_minislot = item_minislot_q;
+  assign cell_map_bit      = item_has_cells & ~(item_minislot_q[0] & previous_open_q & previous_cells_q);
+  assign cell_map_grant    = cell_map_grant_q;
+  assign cell_map_close    = item_valid_q & item_close_q;
+
   // ------------------------------------------------------------------
   // Hold stage: the frame close joins the last minislot with cells
   // ------------------------------------------------------------------
diff --git a/rtl/cell_map.sv b/rtl/cell_map.sv
new file mode 100644
index 0000000..d0d50b4
--- /dev/null
+++ b/rtl/cell_map.sv
@@ -0,0 +1,140 @@
+// ------------------------------------------------------------------
+// cell_map.sv  Minislots with data cells, per grant list
+// ------------------------------------------------------------------
+
+module cell_map (
+  input  logic         clk,
+  input  logic         rst_n,
+
+  input  logic         grant_write,
+  input  logic [1:0]   grant_list,
+  input  logic [3:0]   grant_index,
+
+  input  logic         write,
+  input  logic [1:0]   write_list,
+  input  logic [7:0]   write_minislot,
+  input  logic         write_bit,
+  input  logic [3:0]   write_grant,
+  input  logic         close,
+
+  input  logic         release_valid,
+  input  logic [1:0]   release_list,
+
+  input  logic [1:0]   read_list,
+  input  logic [1:0]   start_list,
+  output logic [255:0] read_bits,
+  output logic [15:0]  read_grants,
+  output logic         read_complete,
+  output logic [15:0]  start_bits,
+  output logic [3:0]   start_group,
+  output logic         start_complete
+);
+
+  localparam int LISTS     = 3;
+  localparam int MINISLOTS = 256;
+
+  logic [255:0] bits_q [LISTS];
+  logic [15:0]  grants_q [LISTS];
+  logic [15:0]  start_bits_q [LISTS];
+  logic [3:0]   start_group_q [LISTS];
+  logic [2:0]   started_q;
+  logic [2:0]   complete_q;
+  logic [2:0]   open;
+  logic [2:0]   list_write;
+  logic [2:0]   list_close;
+  logic [2:0]   list_release;
+  logic [255:0] minislot_select;
+
+  // The first grant of a frame opens its list
+  for (genvar list = 0; list < LISTS; list++) begin : g_list_events
+    assign open[list]         = grant_write & (grant_list == 2'(list)) & (grant_index == 4'd0);
+    assign list_write[list]   = write & (write_list == 2'(list));
+    assign list_close[list]   = close & (write_list == 2'(list));
+    assign list_release[list] = release_valid & (release_list == 2'(list));
+  end
+
+  assign minislot_select = 256'd1 << write_minislot;
+
+  // Map bits, without reset
+  // The open clears every bit, so minislots in the gaps between grants read as empty.
+  for (genvar list = 0; list < LISTS; list++) begin : g_bits
+    for (genvar minislot = 0; minislot < MINISLOTS; minislot++) begin : g_bit
+      always_ff @(posedge clk) begin
+        if (list_write[list] && minislot_select[minislot]) begin
+          bits_q[list][minislot] <= write_bit;
+        end else if (open[list]) begin
+          bits_q[list][minislot] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // Grants with a set bit, the first group with a set bit and the complete flag load on the same edge as the bit.
+  // Bits are written in ascending order, so the first group's bits are those written while its number is held.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      for (int list = 0; list < LISTS; list++) begin
+        grants_q[list]      <= '0;
+        start_bits_q[list]  <= '0;
+        start_group_q[list] <= '0;
+      end
+      started_q  <= '0;
+      complete_q <= '0;
+    end else begin
+      for (int list = 0; list < LISTS; list++) begin
+        if (list_write[list] && write_bit) begin
+          grants_q[list][write_grant] <= 1'b1;
+          if (!started_q[list]) begin
+            start_bits_q[list]  <= 16'd1 << write_minislot[3:0];
+            start_group_q[list] <= write_minislot[7:4];
+            started_q[list]     <= 1'b1;
+          end else if (write_minislot[7:4] == start_group_q[list]) begin
+            start_bits_q[list] <= start_bits_q[list] | (16'd1 << write_minislot[3:0]);
+          end
+        end else if (open[list]) begin
+          grants_q[list]      <= '0;
+          start_bits_q[list]  <= '0;
+          start_group_q[list] <= '0;
+          started_q[list]     <= 1'b0;
+        end
+
+        if (list_close[list]) begin
+          complete_q[list] <= 1'b1;
+        end else if (open[list] || list_release[list]) begin
+          complete_q[list] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // Map of the walker's list, one cycle behind its select
+  // The register keeps the list select out of the walker's position loop. The walker changes
+  // list only at the end of a frame's walk and reads the map no earlier than two cycles later,
+  // and the complete flag is delayed with the bits, so the walk never sees a stale map.
+  logic [255:0] walk_bits_q;
+  logic [15:0]  walk_grants_q;
+  logic         walk_complete_q;
+
+  always_ff @(posedge clk) begin
+    walk_bits_q   <= bits_q[read_list];
+    walk_grants_q <= grants_q[read_list];
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      walk_complete_q <= 1'b0;
+    end else begin
+      walk_complete_q <= complete_q[read_list];
+    end
+  end
+
+  assign read_bits     = walk_bits_q;
+  assign read_grants   = walk_grants_q;
+  assign read_complete = walk_complete_q;
+
+  // First group of the walker's list, read without the register stage, for the first read of a frame's map walk
+  assign start_bits     = start_bits_q[start_list];
+  assign start_group    = start_group_q[start_list];
+  assign start_complete = complete_q[start_list];
+
+endmodule
diff --git a/rtl/cell_path.sv b/rtl/cell_path.sv
index 37fe70b..7edf578 100644
--- a/rtl/cell_path.sv
+++ b/rtl/cell_path.sv
@@ -76,6 +76,21 @@ module cell_path (
   logic [7:0]   grant_read_last;
   logic [2:0]   grant_read_profile;
   logic [4:0]   grant_read_count;
+  logic [127:0] grant_read_lasts;
+  logic [47:0]  grant_read_profiles;
+  logic         cell_map_write;
+  logic [1:0]   cell_map_list;
+  logic [7:0]   cell_map_minislot;
+  logic         cell_map_bit;
+  logic [3:0]   cell_map_grant;
+  logic         cell_map_close;
+  logic [255:0] cell_map_bits;
+  logic [15:0]  cell_map_grants;
+  logic [1:0]   cell_map_start_list;
+  logic [15:0]  cell_map_start_bits;
+  logic [3:0]   cell_map_start_group;
+  logic         cell_map_start_complete;
+  logic         cell_map_complete;
   logic         release_valid;
   logic [1:0]   release_list;
   logic         release_frame;
@@ -124,6 +139,12 @@ module cell_path (
     .grant_start        (grant_write_start),
     .grant_last         (grant_write_last),
     .grant_profile      (grant_write_profile),
+    .cell_map_write     (cell_map_write),
+    .cell_map_list      (cell_map_list),
+    .cell_map_minislot  (cell_map_minislot),
+    .cell_map_bit       (cell_map_bit),
+    .cell_map_grant     (cell_map_grant),
+    .cell_map_close     (cell_map_close),
     .release_valid      (release_valid),
     .release_list       (release_list),
     .release_frame      (release_frame),
@@ -152,43 +173,78 @@ module cell_path (
     .read_last     (grant_read_last),
     .read_profile  (grant_read_profile),
     .read_count    (grant_read_count),
+    .read_lasts    (grant_read_lasts),
+    .read_profiles (grant_read_profiles),
     .release_valid (release_valid),
     .release_list  (release_list),
     .profile_busy  (profile_busy)
   );
 
+  cell_map u_cell_map (
+    .clk            (clk_core),
+    .rst_n          (rst_core_func_n),
+    .grant_write    (grant_write),
+    .grant_list     (grant_write_list),
+    .grant_index    (grant_write_index),
+    .write          (cell_map_write),
+    .write_list     (cell_map_list),
+    .write_minislot (cell_map_minislot),
+    .write_bit      (cell_map_bit),
+    .write_grant    (cell_map_grant),
+    .close          (cell_map_close),
+    .release_valid  (release_valid),
+    .release_list   (release_list),
+    .read_list      (grant_read_list),
+    .start_list     (cell_map_start_list),
+    .read_bits      (cell_map_bits),
+    .read_grants    (cell_map_grants),
+    .read_complete  (cell_map_complete),
+    .start_bits     (cell_map_start_bits),
+    .start_group    (cell_map_start_group),
+    .start_complete (cell_map_start_complete)
+  );
+
   interleaver u_interleaver (
-    .clk                (clk_core),
-    .rst_n              (rst_core_func_n),
-    .phy_sym_strobe     (phy_sym_strobe),
-    .map_req            (ilv_map_req),
-    .map_addr           (ilv_map_addr),
-    .map_gnt            (ilv_map_gnt),
-    .map_rdata          (ilv_map_rdata),
-    .cfg_sym_count      (cfg_sym_count),
-    .cfg_pilot_cols     (cfg_pilot_cols),
-    .cfg_pilot_syms     (cfg_pilot_syms),
-    .pilot_column_cells (pilot_column_cells),
-    .frame_listed       (frame_listed),
-    .frame_loaded       (frame_loaded),
-    .grant_list         (grant_read_list),
-    .grant_index        (grant_read_index),
-    .grant_start        (grant_read_start),
-    .grant_last         (grant_read_last),
-    .grant_profile      (grant_read_profile),
-    .grant_count        (grant_read_count),
-    .release_valid      (release_valid),
-    .release_list       (release_list),
-    .release_frame      (release_frame),
-    .bound_frame        (bound_frame),
-    .bound_limit        (bound_limit),
-    .read_pending       (read_pending),
-    .read_valid         (read_valid),
-    .read_frame         (read_frame),
-    .read_cell          (read_cell),
-    .cell_taken         (cell_taken),
-    .ev_underrun        (ev_underrun),
-    .ev_strobe_overrun  (ev_strobe_overrun)
+    .clk                     (clk_core),
+    .rst_n                   (rst_core_func_n),
+    .phy_sym_strobe          (phy_sym_strobe),
+    .map_req                 (ilv_map_req),
+    .map_addr                (ilv_map_addr),
+    .map_gnt                 (ilv_map_gnt),
+    .map_rdata               (ilv_map_rdata),
+    .cfg_sym_count           (cfg_sym_count),
+    .cfg_pilot_cols          (cfg_pilot_cols),
+    .cfg_pilot_syms          (cfg_pilot_syms),
+    .pilot_column_cells      (pilot_column_cells),
+    .frame_listed            (frame_listed),
+    .frame_loaded            (frame_loaded),
+    .grant_list              (grant_read_list),
+    .start_list              (cell_map_start_list),
+    .grant_index             (grant_read_index),
+    .grant_start             (grant_read_start),
+    .grant_last              (grant_read_last),
+    .grant_profile           (grant_read_profile),
+    .grant_count             (grant_read_count),
+    .grant_lasts             (grant_read_lasts),
+    .grant_profiles          (grant_read_profiles),
+    .cell_map_bits           (cell_map_bits),
+    .cell_map_grants         (cell_map_grants),
+    .cell_map_complete       (cell_map_complete),
+    .cell_map_start_bits     (cell_map_start_bits),
+    .cell_map_start_group    (cell_map_start_group),
+    .cell_map_start_complete (cell_map_start_complete),
+    .release_valid           (release_valid),
+    .release_list            (release_list),
+    .release_frame           (release_frame),
+    .bound_frame             (bound_frame),
+    .bound_limit             (bound_limit),
+    .read_pending            (read_pending),
+    .read_valid              (read_valid),
+    .read_frame              (read_frame),
+    .read_cell               (read_cell),
+    .cell_taken              (cell_taken),
+    .ev_underrun             (ev_underrun),
+    .ev_strobe_overrun       (ev_strobe_overrun)
   );
 
   frame_buffer u_frame_buffer (
diff --git a/rtl/frame_grants.sv b/rtl/frame_grants.sv
index c46a66b..fb54209 100644
--- a/rtl/frame_grants.sv
+++ b/rtl/frame_grants.sv
@@ -3,27 +3,30 @@
 // ------------------------------------------------------------------
 
 module frame_grants (
-  input  logic       clk,
-  input  logic       rst_n,
-
-  input  logic       write,
-  input  logic [1:0] write_list,
-  input  logic [3:0] write_index,
-  input  logic [7:0] write_start,
-  input  logic [7:0] write_last,
-  input  logic [2:0] write_profile,
-
-  input  logic [1:0] read_list,
-  input  logic [3:0] read_index,
-  output logic [7:0] read_start,
-  output logic [7:0] read_last,
-  output logic [2:0] read_profile,
-  output logic [4:0] read_count,
-
-  input  logic       release_valid,
-  input  logic [1:0] release_list,
-
-  output logic [6:0] profile_busy
+  input  logic         clk,
+  input  logic         rst_n,
+
+  input  logic         write,
+  input  logic [1:0]   write_list,
+  input  logic [3:0]   write_index,
+  input  logic [7:0]   write_start,
+  input  logic [7:0]   write_last,
+  input  logic [2:0]   write_profile,
+
+  input  logic [1:0]   read_list,
+  input  logic [3:0]   read_index,
+  output logic [7:0]   read_start,
+  output logic [7:0]   read_last,
+  output logic [2:0]   read_profile,
+  output logic [4:0]   read_count,
+
+  output logic [127:0] read_lasts,
+  output logic [47:0]  read_profiles,
+
+  input  logic         release_valid,
+  input  logic [1:0]   release_list,
+
+  output logic [6:0]   profile_busy
 );
 
   localparam int LISTS   = 3;
@@ -84,6 +87,14 @@ module frame_grants (
   assign read_profile = read_data[18:16];
   assign read_count   = count_q[read_list];
 
+  // Every grant of the read list at once, valid below read_count
+  always_comb begin
+    for (int index = 0; index < ENTRIES; index++) begin
+      read_lasts[8*index +: 8]    = entry[{read_list, 4'(index)}][15:8];
+      read_profiles[3*index +: 3] = entry[{read_list, 4'(index)}][18:16];
+    end
+  end
+
   assign profile_busy = profiles_q[0] | profiles_q[1] | profiles_q[2];
 
 endmodule
diff --git a/rtl/interleaver.sv b/rtl/interleaver.sv
index 51a53c1..fb60006 100644
--- a/rtl/interleaver.sv
+++ b/rtl/interleaver.sv
@@ -25,11 +25,21 @@ module interleaver #(
   input  logic         frame_loaded,
 
   output logic [1:0]   grant_list,
+  output logic [1:0]   start_list,
   output logic [3:0]   grant_index,
   input  logic [7:0]   grant_start,
   input  logic [7:0]   grant_last,
   input  logic [2:0]   grant_profile,
   input  logic [4:0]   grant_count,
+  input  logic [127:0] grant_lasts,
+  input  logic [47:0]  grant_profiles,
+
+  input  logic [255:0] cell_map_bits,
+  input  logic [15:0]  cell_map_grants,
+  input  logic         cell_map_complete,
+  input  logic [15:0]  cell_map_start_bits,
+  input  logic [3:0]   cell_map_start_group,
+  input  logic         cell_map_start_complete,
 
   output logic         release_valid,
   output logic [1:0]   release_list,
@@ -72,6 +82,62 @@ module interleaver #(
     return {1'b0, level_4[0]} + {1'b0, level_4[1]};
   endfunction
 
+  // Bits below each position that are set
+  function automatic logic [15:0] set_below(input logic [14:0] value);
+    logic [15:0] below;
+    below = {value, 1'b0};
+    for (int step = 0; step < 4; step++) begin
+      for (int bit_index = 0; bit_index < 16; bit_index++) begin
+        if (((bit_index >> step) & 1) == 1) begin
+          below[bit_index] = below[bit_index] | below[((bit_index >> step) << step) - 1];
+        end
+      end
+    end
+    return below;
+  endfunction
+
+  // Index of a one-hot bit
+  function automatic logic [3:0] one_hot_index(input logic [15:0] value);
+    logic [3:0] index;
+    index = '0;
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      index = index | (4'(bit_index) & {4{value[bit_index]}});
+    end
+    return index;
+  endfunction
+
+  // Sixteen bits of the map selected by a one-hot group
+  function automatic logic [15:0] group_bits(input logic [255:0] map, input logic [15:0] select);
+    logic [15:0] bits;
+    bits = '0;
+    for (int group = 0; group < 16; group++) begin
+      bits = bits | (map[16*group +: 16] & {16{select[group]}});
+    end
+    return bits;
+  endfunction
+
+  // A candidate read at or below a minislot: its group lies below, or its first set bit lies at or below the offset
+  function automatic logic at_or_below(input logic [3:0] group, input logic [15:0] bits, input logic [7:0] limit);
+    return (group < limit[7:4]) | ((group == limit[7:4]) & ((bits & (16'hFFFF >> (4'd15 - limit[3:0]))) != 16'd0));
+  endfunction
+
+  // A candidate read at a minislot, from its group and its one-hot first bit
+  function automatic logic equals(input logic [3:0] group, input logic [15:0] first, input logic [7:0] value);
+    return (group == value[7:4]) & first[value[3:0]];
+  endfunction
+
+  // Lowest set bit of a grant mask
+  function automatic logic [3:0] first_grant(input logic [15:0] value);
+    logic [3:0] index;
+    index = '0;
+    for (int grant = 15; grant >= 0; grant--) begin
+      if (value[grant]) begin
+        index = 4'(grant);
+      end
+    end
+    return index;
+  endfunction
+
   logic [5:0] symbols_q;
   logic [4:0] last_symbol;
 
@@ -92,13 +158,18 @@ module interleaver #(
 
   // A frame is walked once its grant list is complete, while it still loads.
   // One MAP word holds minislots 2w and 2w+1, so each read covers both that lie in the grant.
+  // Until the loader completes the frame's cell map every word of the grants is read. From then on
+  // only words with data cells are read, from walk_minislot_q, which is the next unread minislot in
+  // both modes, so the walk may change mode in the middle of a symbol.
 
   logic [1:0]   fetch_ready_q;
   logic         fetch_active_q;
   logic [1:0]   fetch_list_q;
+  logic [1:0]   start_list_q;
   logic         fetch_frame_q;
   logic [4:0]   fetch_symbol_q;
   logic [3:0]   walk_grant_q;
+  logic [4:0]   walk_count_q;
   logic         walk_first_q;
   logic [7:0]   walk_minislot_q;
   logic [7:0]   walk_last_q;
@@ -124,21 +195,174 @@ module interleaver #(
   logic         lane_high;
   logic         symbol_end;
   logic         frame_end;
+  logic         walk_end;
+
+  logic         sparse_mode;
+  logic [7:0]   sparse_minislot;
+  logic         sparse_found;
+  logic [15:0]  sparse_later;
+  logic [3:0]   sparse_next_grant;
+  logic [7:0]   sparse_current_last;
+  logic [7:0]   sparse_next_last;
+  logic         sparse_in_current;
+  logic [3:0]   sparse_grant;
+  logic         sparse_split;
+  logic [2:0]   sparse_profile;
+  logic         sparse_lane_low;
+  logic         sparse_lane_high;
+  logic         sparse_end;
 
   assign request_fire = request_valid_q & map_gnt;
   assign request_free = ~request_valid_q | request_fire;
   assign room         = ({1'b0, descriptor_count} + (CNT+2)'(in_flight) + (CNT+2)'(1)) <= (CNT+2)'(DEPTH);
 
   assign fetch_start = ~fetch_active_q & (fetch_ready_q != 2'd0);
-  assign item_load   = fetch_active_q & request_free & room;
+  assign item_load   = fetch_active_q & request_free & room & ~map_loading;
   assign grant_end   = (walk_minislot_q[7:1] == walk_last_q[7:1]);
   assign lane_low    = ~walk_minislot_q[0];
   assign lane_high   = walk_minislot_q[0] | ~grant_end | walk_last_q[0];
-  assign symbol_end  = grant_end & ({1'b0, walk_grant_q} == 5'(grant_count - 5'd1));
-  assign frame_end   = symbol_end & (fetch_symbol_q == last_symbol);
+  assign symbol_end  = grant_end & ({1'b0, walk_grant_q} == 5'(walk_count_q - 5'd1));
+  assign walk_end    = sparse_mode ? sparse_end : symbol_end;
+  assign frame_end   = walk_end & (fetch_symbol_q == last_symbol);
+
+  // Sparse walk: first minislot with cells at or after the position
+  assign sparse_mode = cell_map_complete;
+
+  // The map walk keeps the bits not yet read of one group of sixteen minislots, the group of the next read, in a
+  // register. Each read takes the lowest of them; when none is left, the next group with a set bit is loaded in the
+  // same cycle, and after the symbol's last read the first such group. Every 256-bit term comes from the map
+  // register alone, so the walk loop holds no 256-bit decoder or priority logic. A frame whose map is complete
+  // when its walk starts takes its first group from the map's own start registers. Where the walk changes mode,
+  // two cycles without a read load the position's group and, where none of its bits is left, the next group with
+  // one, so that reads wait only on registers.
+  logic [15:0] walk_bits_left_q;
+  logic [3:0]  walk_group_q;
+  logic        walk_group_valid_q;
+  logic        walk_group_loaded_q;
+  logic [15:0] group_any;
+  logic [15:0] group_above;
+  logic [15:0] later_groups;
+  logic [15:0] next_group;
+  logic [15:0] first_group;
+  logic [15:0] load_group;
+  logic [15:0] load_bits;
+  logic [15:0] bits_first;
+  logic [15:0] bits_above;
+  logic        bits_any;
+  logic        bits_remain;
+  logic        later_any;
+  logic        map_loading;
+
+  always_comb begin
+    for (int group = 0; group < 16; group++) begin
+      group_any[group] = |cell_map_bits[16*group +: 16];
+    end
+  end
+
+  assign group_above  = 16'hFFFE << walk_group_q;
+  assign later_groups = group_any & group_above;
+  assign later_any    = (later_groups != 16'd0);
+  assign next_group   = later_groups & ~set_below(later_groups[14:0]);
+  assign first_group  = group_any & ~set_below(group_any[14:0]);
+
+  assign bits_any    = (walk_bits_left_q != 16'd0);
+  assign bits_above  = set_below(walk_bits_left_q[14:0]);
+  assign bits_first  = walk_bits_left_q & ~bits_above;
+  assign bits_remain = ((walk_bits_left_q & bits_above) != 16'd0);
+
+  // Group to load: the position's group, the next group with a set bit, or the first one for a new symbol
+  assign load_group = !walk_group_loaded_q ? (16'd1 << walk_minislot_q[7:4])
+                    : later_any            ? next_group
+                    :                        first_group;
+  assign load_bits  = group_bits(cell_map_bits, load_group);
+
+  assign map_loading = sparse_mode & ~walk_group_valid_q;
+
+  assign sparse_found    = bits_any;
+  assign sparse_minislot = {walk_group_q, one_hot_index(bits_first)};
+
+  // At the walk's start the list select already names the new list, so its start registers are read directly,
+  // through a copy of the select that drives only them and stays out of the map's select tree
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      walk_group_valid_q  <= 1'b0;
+      walk_group_loaded_q <= 1'b0;
+    end else if (fetch_start) begin
+      walk_group_valid_q  <= cell_map_start_complete;
+      walk_group_loaded_q <= cell_map_start_complete;
+    end else if (!sparse_mode) begin
+      walk_group_valid_q  <= 1'b0;
+      walk_group_loaded_q <= 1'b0;
+    end else if (fetch_active_q) begin
+      walk_group_valid_q  <= walk_group_loaded_q;
+      walk_group_loaded_q <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (fetch_start) begin
+      walk_bits_left_q <= cell_map_start_bits;
+      walk_group_q     <= cell_map_start_group;
+    end else if (fetch_active_q && map_loading && !walk_group_loaded_q) begin
+      walk_bits_left_q <= load_bits & (16'hFFFF << walk_minislot_q[3:0]);
+      walk_group_q     <= walk_minislot_q[7:4];
+    end else if (fetch_active_q && map_loading && !bits_any && later_any) begin
+      walk_bits_left_q <= load_bits;
+      walk_group_q     <= one_hot_index(load_group);
+    end else if (item_load && sparse_mode) begin
+      if (bits_remain) begin
+        walk_bits_left_q <= walk_bits_left_q & bits_above;
+      end else begin
+        walk_bits_left_q <= load_bits;
+        walk_group_q     <= one_hot_index(load_group);
+      end
+    end
+  end
+
+  // Grant fields of the walker's list, one cycle behind its select like the cell map, so that the list
+  // select stays out of the lookup. The list changes only at the end of a frame's walk.
+  logic [127:0] sparse_lasts_q;
+  logic [47:0]  sparse_profiles_q;
+
+  always_ff @(posedge clk) begin
+    sparse_lasts_q    <= grant_lasts;
+    sparse_profiles_q <= grant_profiles;
+  end
+
+  // The grant count of the walker's list, registered like the grant fields for the word-by-word walk's symbol end
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      walk_count_q <= '0;
+    end else begin
+      walk_count_q <= grant_count;
+    end
+  end
+
+  // Grant of the read: walk_grant_q holds the grant of the last read, or the grant of the position, and a minislot
+  // beyond that grant's last lies in the first later grant with a set bit. Both candidates come from registers.
+  assign sparse_later        = cell_map_grants & ~((16'd2 << walk_grant_q) - 16'd1);
+  assign sparse_next_grant   = first_grant(sparse_later);
+  assign sparse_current_last = sparse_lasts_q[8*walk_grant_q +: 8];
+  assign sparse_next_last    = sparse_lasts_q[8*sparse_next_grant +: 8];
+
+  assign sparse_in_current = at_or_below(walk_group_q, walk_bits_left_q, sparse_current_last);
+  assign sparse_grant      = sparse_in_current ? walk_grant_q : sparse_next_grant;
+  assign sparse_profile    = sparse_in_current ? sparse_profiles_q[3*walk_grant_q +: 3]
+                                               : sparse_profiles_q[3*sparse_next_grant +: 3];
+
+  // An even minislot that ends its grant leaves the odd one to the next grant
+  assign sparse_split     = ~sparse_minislot[0]
+                          & (sparse_in_current ? equals(walk_group_q, bits_first, sparse_current_last)
+                                               : equals(walk_group_q, bits_first, sparse_next_last));
+  assign sparse_lane_low  = sparse_found & ~sparse_minislot[0];
+  assign sparse_lane_high = sparse_found & ~sparse_split;
+
+  // The read of the map's last set bit ends the symbol, and so does an end marker when no bit is left
+  assign sparse_end       = ~bits_remain & ~later_any;
 
   // Next grant of the list, or grant 0 for a new symbol
   assign grant_list  = fetch_list_q;
+  assign start_list  = start_list_q;
   assign grant_index = (fetch_active_q && !symbol_end) ? walk_grant_q + 4'd1 : 4'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -146,6 +370,7 @@ module interleaver #(
       fetch_ready_q   <= '0;
       fetch_active_q  <= 1'b0;
       fetch_list_q    <= '0;
+      start_list_q    <= '0;
       fetch_frame_q   <= 1'b0;
       fetch_symbol_q  <= '0;
       walk_grant_q    <= '0;
@@ -169,7 +394,17 @@ module interleaver #(
         if (frame_end) begin
           fetch_active_q <= 1'b0;
           fetch_list_q   <= (fetch_list_q == 2'd2) ? 2'd0 : fetch_list_q + 2'd1;
+          start_list_q   <= (start_list_q == 2'd2) ? 2'd0 : start_list_q + 2'd1;
           fetch_frame_q  <= ~fetch_frame_q;
+        end else if (sparse_mode) begin
+          walk_first_q <= sparse_end;
+          if (sparse_end) begin
+            walk_grant_q    <= '0;
+            walk_minislot_q <= '0;
+            fetch_symbol_q  <= fetch_symbol_q + 5'd1;
+          end else begin
+            walk_grant_q <= sparse_grant;
+          end
         end else if (grant_end) begin
           walk_grant_q    <= grant_index;
           walk_first_q    <= symbol_end;
@@ -196,12 +431,17 @@ module interleaver #(
 
   always_ff @(posedge clk) begin
     if (item_load) begin
-      request_addr_q   <= {walk_profile_q, walk_minislot_q[7:1]};
-      request_lanes_q  <= {lane_high, lane_low};
+      if (sparse_mode) begin
+        request_addr_q  <= {sparse_profile, sparse_minislot[7:1]};
+        request_lanes_q <= {sparse_lane_high, sparse_lane_low};
+      end else begin
+        request_addr_q  <= {walk_profile_q, walk_minislot_q[7:1]};
+        request_lanes_q <= {lane_high, lane_low};
+      end
       request_symbol_q <= fetch_symbol_q;
       request_frame_q  <= fetch_frame_q;
       request_first_q  <= walk_first_q;
-      request_end_q    <= symbol_end;
+      request_end_q    <= walk_end;
     end
   end
 
