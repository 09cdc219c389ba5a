diff -ruN a/tb/pma_rx_tb.sv b/tb/pma_rx_tb.sv
--- a/tb/pma_rx_tb.sv	2026-12-28 00:59:12.618094358 +0000
+++ b/tb/pma_rx_tb.sv	2026-12-28 01:20:12.912536976 +0000
@@ -31,13 +31,14 @@
   localparam logic [11:0] LOOP         = 12'h012;
   localparam logic [11:0] ACTIVE       = 12'h013;
   localparam logic [11:0] ACTIVE_STEP  = 12'h014;
+  localparam logic [11:0] QUALITY      = 12'h015;
   localparam logic [11:0] COEF_STATUS  = 12'h020;
   localparam logic [11:0] COEF_DATA    = 12'h021;
   localparam logic [11:0] TAIL_BASE    = 12'h400;
   localparam logic [11:0] FFE_BASE     = 12'h500;
   localparam logic [11:0] TABLE_BASE   = 12'h800;
 
-  localparam logic [31:0] ID_VALUE     = 32'h5052_0100 + 32'(TAIL_TAPS);
+  localparam logic [31:0] ID_VALUE     = 32'h5052_0200 + 32'(TAIL_TAPS);
   localparam logic [31:0] CTRL_RESET   = 32'h0000_000F;
   localparam logic [31:0] STEP_RESET   = 32'h0008_096C;
   localparam logic [31:0] DETECT_RESET = 32'h0000_0000;
@@ -61,6 +62,9 @@
   localparam int  RX_FIT      = 512;
   localparam real WATCHDOG_US = 4000.0;
 
+  // Runs that sweep resets or wait for whole quality windows
+  localparam real LONG_WATCHDOG_US = 12000.0;
+
   // ---------------------------------------------------------------------------
   // Ports and design
   // ---------------------------------------------------------------------------
@@ -517,6 +521,16 @@
   int      unused_done;
   int      execute_unused;
 
+  // Each execution of the last sequence, with both reset inputs at its edge
+  typedef struct {
+    realtime moment;
+    int      index;
+    logic    sym_reset_n;
+    logic    ring_reset_n;
+  } execution_t;
+
+  execution_t executions [$];
+
   // Unused codes transferred up to the last clk_sym edge
   always @(posedge clk_sym) unused_done <= unused_sent;
 
@@ -545,6 +559,7 @@
         last_execute   = $realtime;
         execute_index  = sym_index();
         execute_unused = unused_done;
+        executions.push_back('{$realtime, execute_index, rst_sym_n, rst_ring_n});
         -> ring_executed;
       end
     join_none
@@ -605,6 +620,7 @@
     logic [47:0] next;
     logic [47:0] response;
     ring_answers.delete();
+    executions.delete();
     command = ring_queue.pop_front();
     ring_shift(command, response);
     ring_execute(ring_repeats);
@@ -869,12 +885,11 @@
   endtask
 
   // Junk on ring_sdi and ring_upd through the reset and the two edges of the
-  // synchronizer, then a read of ID whose first bit meets the third edge.
-  // The frame shifted out must be the cleared one.
-  task automatic ring_first_frame();
+  // synchronizer, then a read whose first bit meets the third edge. The
+  // frame shifted out must be the cleared one.
+  task automatic ring_first_read(input logic [11:0] address, output logic [47:0] response);
     logic        sdo;
     logic [47:0] previous;
-    logic [47:0] response;
     logic [47:0] command;
     while (!rst_ring_n) ring_cycle(1'b1, ~ring_upd, sdo);
     @(posedge clk_ring);
@@ -885,11 +900,16 @@
     #1;
     ring_sdi = 1'b1;
     ring_upd = 1'b0;
-    command = frame(OP_READ, ID, 32'hFFFF_FFFF);
+    command = frame(OP_READ, address, 32'hFFFF_FFFF);
     ring_shift(command, previous);
     if (previous !== 48'h0) fail($sformatf("frame after the ring reset shifted out %h, expected zero", previous));
     ring_execute(1);
     ring_shift(48'h0, response);
+  endtask
+
+  task automatic ring_first_frame();
+    logic [47:0] response;
+    ring_first_read(ID, response);
     if (response !== {OP_READ, OK, ID, ID_VALUE}) fail($sformatf("first frame after the ring reset returned %h", response));
   endtask
 
@@ -1018,26 +1038,33 @@
   // Test: reference model vectors
   // ---------------------------------------------------------------------------
 
+  task automatic load_vectors(input string path, output bit loaded);
+    for (int line_number = 0; line_number < VECTOR_LINES; line_number++) vectors[line_number] = '1;
+    $readmemh(path, vectors);
+    vector_count = 0;
+    while (vector_count < VECTOR_LINES && vectors[vector_count][47:46] == 2'b00) vector_count++;
+    loaded = vector_count != 0 && vector_count != VECTOR_LINES;
+    if (!loaded) begin
+      fail($sformatf("%s holds %0d usable lines", path, vector_count));
+      return;
+    end
+    $display("%s: %0d cycles", path, vector_count);
+  endtask
+
   task automatic test_vectors();
     string       name;
     string       path;
     int          unused_expected;
     logic [31:0] value;
+    bit          loaded;
 
     phase_of_test = "loading";
     name = "workload";
     void'($value$plusargs("case=%s", name));
     path = {"tests/cases/", name, ".vec.hex"};
     void'($value$plusargs("vectors=%s", path));
-    for (int line_number = 0; line_number < VECTOR_LINES; line_number++) vectors[line_number] = '1;
-    $readmemh(path, vectors);
-    vector_count = 0;
-    while (vector_count < VECTOR_LINES && vectors[vector_count][47:46] == 2'b00) vector_count++;
-    if (vector_count == 0 || vector_count == VECTOR_LINES) begin
-      fail($sformatf("%s holds %0d usable lines", path, vector_count));
-      return;
-    end
-    $display("%s: %0d cycles", path, vector_count);
+    load_vectors(path, loaded);
+    if (!loaded) return;
 
     // Transfers of the unused code, from the expected ready of the cycle before
     unused_expected = 0;
@@ -1144,6 +1171,7 @@
     expect_register(LOOP, 32'h0, "LOOP with a quiet line");
     expect_register(ACTIVE, CTRL_RESET, "ACTIVE reset value");
     expect_register(ACTIVE_STEP, STEP_RESET, "ACTIVE_STEP reset value");
+    expect_register(QUALITY, 32'h0, "QUALITY reset value");
     expect_register(COEF_STATUS, 32'h0, "COEF_STATUS after a write");
     expect_register(COEF_DATA, 32'h0, "COEF_DATA reset value");
 
@@ -1174,17 +1202,19 @@
     expect_status(OP_WRITE, LOOP, 32'h1234_5678, ERROR, "write to LOOP");
     expect_status(OP_WRITE, ACTIVE, 32'hFF, ERROR, "write to ACTIVE");
     expect_status(OP_WRITE, ACTIVE_STEP, 32'h0, ERROR, "write to ACTIVE_STEP");
+    expect_status(OP_WRITE, QUALITY, 32'h8007_FFFF, ERROR, "write to QUALITY");
     expect_status(OP_WRITE, COEF_STATUS, 32'h3, ERROR, "write to COEF_STATUS");
     expect_status(OP_WRITE, COEF_DATA, 32'h5555_AAAA, ERROR, "write to COEF_DATA");
     expect_register(ID, ID_VALUE, "ID after a write");
     expect_register(ACTIVE, 32'h0, "ACTIVE after a write");
+    expect_register(QUALITY, 32'h0, "QUALITY after a write");
     expect_register(COEF_STATUS, 32'h0, "COEF_STATUS after a write");
     expect_register(COEF_DATA, 32'h0, "COEF_DATA after a write");
 
     phase_of_test = "unmapped addresses";
     expect_status(OP_READ, 12'h004, 32'hA5A5_0004, ERROR, "read of 004");
     expect_status(OP_WRITE, 12'h00F, 32'hA5A5_000F, ERROR, "write of 00F");
-    expect_status(OP_READ, 12'h015, 32'h0, ERROR, "read of 015");
+    expect_status(OP_READ, 12'h016, 32'h0, ERROR, "read of 016");
     expect_status(OP_READ, 12'h022, 32'h0, ERROR, "read of 022");
     expect_status(OP_WRITE, 12'h3FF, 32'h0, ERROR, "write of 3FF");
     expect_status(OP_READ, TAIL_BASE + 12'(TAIL_TAPS), 32'h0, ERROR, "tail tap past the last");
@@ -2170,6 +2200,753 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Test: both crossings held through a reset of the sending domain
+  // ---------------------------------------------------------------------------
+
+  // Either handshake completes a transfer within 12 clk_ring cycles, so 36
+  // clk_sym cycles of offset cover a whole handshake period
+  localparam int HOLD_SPAN      = 3 * RING_BOUND;
+  localparam int HOLD_SYM_MIN   = 12;
+  localparam int HOLD_SYM_LONG  = 640;
+  localparam int HOLD_RING_LONG = 30;
+  localparam int HOLD_MOVE      = 100;
+  localparam int STATUS_WORDS   = 5;
+
+  localparam logic [31:0] HOLD_STEP   = 32'h0003_096C;
+  localparam logic [31:0] HOLD_DETECT = 32'h007F_0000;
+  localparam logic [31:0] SLEW_STEP   = 32'h0000_096C;
+
+  localparam logic [11:0] STATUS_ADDRESSES [STATUS_WORDS] = '{COUNTS, LOOP, ACTIVE, ACTIVE_STEP, STATUS};
+
+  realtime    hold_asserted;
+  int         hold_resets;
+  int         hold_reads;
+  int         hold_faults;
+  bit         hold_watch;
+  logic [6:0] held_phase;
+  logic [6:0] moved_phase;
+  realtime    moved_at;
+  int         hold_moves;
+
+  always @(negedge clk_sym) begin
+    if (hold_watch && afe_phase !== held_phase) begin
+      if (hold_moves == 0) begin
+        moved_phase = afe_phase;
+        moved_at    = $realtime;
+      end
+      hold_moves++;
+    end
+  end
+
+  function automatic string reset_length(input bit long_reset);
+    string name;
+    if (long_reset) name = "long";
+    else name = "minimum";
+    return name;
+  endfunction
+
+  function automatic string register_name(input logic [11:0] address);
+    case (address)
+      STATUS:      return "STATUS";
+      COUNTS:      return "COUNTS";
+      LOOP:        return "LOOP";
+      ACTIVE:      return "ACTIVE";
+      ACTIVE_STEP: return "ACTIVE_STEP";
+      QUALITY:     return "QUALITY";
+      default:     return $sformatf("%03h", address);
+    endcase
+  endfunction
+
+  // Unused codes, a written CTRL and STEP in force and a moved phase code,
+  // all held still, so that a read in the reset tells the old snapshot from
+  // the reset values. The configuration is sent during the sweep, and the
+  // reads of LOOP and STATUS show that the snapshot is complete and that the
+  // sweep has ended.
+  task automatic status_before(input int offset, output logic [31:0] word [STATUS_WORDS]);
+    logic [31:0] ctrl_value;
+
+    ctrl_value = 32'((offset % 16) << 4);
+    write_register(CTRL, ctrl_value | 32'h8);
+    pcs_source = PCS_UNUSED;
+    repeat (20 + offset) @(negedge clk_sym);
+    pcs_source = PCS_IDLE;
+    repeat (HOLD_MOVE) @(negedge clk_sym);
+    write_register(CTRL, ctrl_value);
+    repeat (3 * RING_BOUND) @(negedge clk_ring);
+
+    queue_access(OP_READ, LOOP, 32'h0, OK);
+    queue_access(OP_READ, STATUS, 32'h0, OK);
+    expect_sequence("status before the reset");
+    word = '{{16'(drops_expected), 16'(unused_sent)}, ring_answers[0][31:0], ctrl_value, HOLD_STEP,
+             ring_answers[1][31:0]};
+    if (word[1][15:0] == 16'h0 || word[4] !== {17'h0, afe_phase, 6'h0, 2'b11} || afe_phase == 7'd64) begin
+      fail($sformatf("status before the reset not as set up: LOOP %h, STATUS %h, afe_phase %0d", word[1], word[4],
+                     afe_phase));
+    end
+  endtask
+
+  // The first read executes at the third or fourth clk_ring edge after the
+  // assertion. After a minimum reset that is before edge r plus two clk_ring
+  // periods, so before any snapshot taken after the reset can have arrived.
+  task automatic status_hold(input int offset, input bit long_reset);
+    logic [31:0] held_word [STATUS_WORDS];
+    logic [31:0] seen;
+    logic [31:0] expected;
+    logic [31:0] mask;
+    logic [11:0] address;
+    realtime     since;
+    realtime     latest;
+    int          first;
+    int          last;
+    bit          torn;
+
+    status_before(offset, held_word);
+
+    first = long_reset ? 0 : offset % STATUS_WORDS;
+    last  = long_reset ? STATUS_WORDS - 1 : first;
+    for (int n = first; n <= last; n++) ring_queue.push_back(frame(OP_READ, STATUS_ADDRESSES[n], 32'h0));
+    repeat (offset / 3) @(negedge clk_ring);
+    fork
+      ring_sequence(1);
+      begin
+        repeat (46) @(negedge clk_ring);
+        @(negedge clk_sym);
+        repeat (offset % 3) @(negedge clk_sym);
+        #(sym_period / 4.0);
+        hold_asserted = $realtime;
+        pulse_sym_reset(long_reset ? HOLD_SYM_LONG : HOLD_SYM_MIN);
+      end
+    join
+    hold_resets++;
+
+    latest = long_reset ? HOLD_SYM_LONG * sym_period : (HOLD_SYM_MIN + 2.25) * sym_period + 2.0 * ring_period;
+    torn   = 1'b0;
+    foreach (ring_answers[n]) begin
+      address = STATUS_ADDRESSES[first + n];
+      seen    = ring_answers[n][31:0];
+      since   = executions[n].moment - hold_asserted;
+      if (since <= 0.0 || since >= latest) begin
+        fail($sformatf("read of %s executed %.1f ns after the symbol reset, outside its hold", register_name(address),
+                       since));
+      end
+      expected = held_word[first + n];
+      mask     = 32'hFFFF_FFFF;
+      if (address == STATUS) begin
+        if (since > RING_BOUND * ring_period) expected[0] = 1'b0;
+        else mask[0] = 1'b0;
+      end
+      hold_reads++;
+      if (ring_answers[n][45:44] !== OK || (seen & mask) !== (expected & mask)) begin
+        torn = 1'b1;
+        fail($sformatf("%s reads %h %.1f ns into a %s symbol reset %0d clk_sym cycles into the sweep, expected %h",
+                       register_name(address), seen, since, reset_length(long_reset), offset, expected));
+      end
+    end
+    hold_faults += torn;
+  endtask
+
+  // timing_en is clear and the loop integrator at its positive rail, so the
+  // reset value of CTRL would move afe_phase by a code every fourth cycle.
+  // The watch ends at the second clk_ring edge after the release, before the
+  // ring domain runs.
+  task automatic config_hold(input int offset, input bit long_reset);
+    logic [31:0] ctrl_value;
+
+    ctrl_value = 32'((offset % 16) << 4);
+    queue_access(OP_WRITE, DETECT, HOLD_DETECT, OK);
+    queue_access(OP_WRITE, CTRL, ctrl_value, OK);
+    queue_access(OP_READ, ACTIVE, 32'h0, OK);
+    expect_sequence("configuration before the ring reset");
+    if (ring_answers[2][31:0] !== ctrl_value) fail($sformatf("ACTIVE %h before the ring reset, expected %h",
+                                                             ring_answers[2][31:0], ctrl_value));
+
+    fork
+      begin
+        @(ring_executed);
+        repeat (offset) @(negedge clk_sym);
+        #(sym_period / 4.0);
+        held_phase    = afe_phase;
+        hold_moves    = 0;
+        hold_watch    = 1'b1;
+        hold_asserted = $realtime;
+        pulse_ring_reset(long_reset ? HOLD_RING_LONG : 4);
+        ring_release = $realtime;
+        repeat (2) @(posedge clk_ring);
+        hold_watch = 1'b0;
+      end
+      ring_execute_only(frame(OP_READ, STATUS, 32'h0));
+    join
+    hold_resets++;
+    repeat (RING_BOUND + 2) @(negedge clk_ring);
+
+    if (hold_moves != 0) begin
+      hold_faults++;
+      fail($sformatf("afe_phase moved from %0d to %0d %.1f ns into a %s ring reset %0d clk_sym cycles into the sweep",
+                     held_phase, moved_phase, moved_at - hold_asserted, reset_length(long_reset), offset));
+    end
+    expect_moving(ring_release, $sformatf("reset value of CTRL after a ring reset %0d cycles into the sweep", offset));
+  endtask
+
+  task automatic test_crossing_hold();
+    adc_source = ADC_QUIET;
+    pcs_source = PCS_IDLE;
+
+    phase_of_test = "start";
+    start_both();
+    wait_sym_ready();
+    write_register(STEP, HOLD_STEP);
+    write_register(DETECT, HOLD_DETECT);
+
+    phase_of_test = "symbol reset across a status transfer";
+    hold_resets = 0;
+    hold_reads  = 0;
+    hold_faults = 0;
+    for (int long_reset = 0; long_reset < 2; long_reset++) begin
+      for (int offset = 0; offset < HOLD_SPAN; offset++) status_hold(offset, long_reset[0]);
+    end
+    $display("status crossing: %0d symbol resets, %0d status reads in them, %0d resets with another word", hold_resets,
+             hold_reads, hold_faults);
+
+    phase_of_test = "ring reset across a configuration transfer";
+    wait_sym_ready();
+    write_register(STEP, SLEW_STEP);
+    write_register(CTRL, 32'h0000_0008);
+    repeat (4500) @(negedge clk_sym);
+    expect_register(LOOP, 32'h0000_7FFF, "loop integrator at positive saturation");
+    hold_resets = 0;
+    hold_faults = 0;
+    for (int long_reset = 0; long_reset < 2; long_reset++) begin
+      for (int offset = 0; offset < HOLD_SPAN; offset++) config_hold(offset, long_reset[0]);
+    end
+    expect_register(LOOP, 32'h0000_7FFF, "loop integrator after the ring resets");
+    $display("configuration crossing: %0d ring resets, %0d with afe_phase moving before the release", hold_resets,
+             hold_faults);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Link quality windows
+  // ---------------------------------------------------------------------------
+
+  localparam int WINDOW_CYCLES = 65536;
+  localparam int QUALITY_LINES = 64;
+
+  // A read started in cycle r+n executes in cycle r+n+146 to r+n+149, and
+  // the next frame of a sequence 147 cycles later. A snapshot is in QUALITY
+  // 12 clk_ring cycles, 36 clk_sym cycles, after its load, and one more
+  // cycle allows for a clk_ring edge that meets a clk_sym edge.
+  localparam int FRAME_LEAD   = 150;
+  localparam int FRAME_GAP    = 147;
+  localparam int SNAPSHOT_LAG = 37;
+
+  logic [31:0] quality_words [QUALITY_LINES];
+  int          quality_count;
+
+  function automatic int window_load(input int window);
+    return WINDOW_CYCLES * (window + 1) + 2;
+  endfunction
+
+  function automatic string quality_text(input logic [31:0] value);
+    return $sformatf("%h (mse %0d, sqi %0d, valid %0d)", value, value[15:0], value[18:16], value[31]);
+  endfunction
+
+  // Bits 30:19 of QUALITY read 0, so the filler of all ones ends the list
+  // The release 1.2 cases are written by the patched model at build, so
+  // their folder comes from +cases= when it is not tests/cases
+  task automatic load_quality(input string name, output bit loaded);
+    string folder;
+    string path;
+
+    folder = "tests/cases";
+    void'($value$plusargs("cases=%s", folder));
+    load_vectors({folder, "/", name, ".vec.hex"}, loaded);
+    path = {folder, "/", name, ".quality.hex"};
+    foreach (quality_words[k]) quality_words[k] = '1;
+    $readmemh(path, quality_words);
+    quality_count = 0;
+    while (quality_count < QUALITY_LINES && quality_words[quality_count][30:19] == 12'h0) quality_count++;
+    if (quality_count == 0) begin
+      fail($sformatf("%s holds no window", path));
+      loaded = 1'b0;
+      return;
+    end
+    if (vector_count < window_load(quality_count - 1) + SNAPSHOT_LAG + 4) begin
+      fail($sformatf("%s: %0d cycles end before the last window can be read", name, vector_count));
+      loaded = 1'b0;
+    end
+    for (int k = 0; k < quality_count; k++) $display("%s window %0d: %s", name, k, quality_text(quality_words[k]));
+  endtask
+
+  task automatic start_quality_vectors();
+    adc_source = ADC_VECTOR;
+    pcs_source = PCS_VECTOR;
+    vector_on  = 1'b1;
+  endtask
+
+  task automatic stop_quality_vectors(input string name);
+    vector_on  = 1'b0;
+    adc_source = ADC_QUIET;
+    pcs_source = PCS_IDLE;
+    $display("%s: %0d mismatches on the ports against the model", name, vector_mismatches);
+  endtask
+
+  // Reads of QUALITY back to back, the first executing in one of the four
+  // cycles before r+index
+  logic [31:0] quality_seen [2];
+  int          quality_cycle [2];
+
+  task automatic read_quality(input int index, input int count);
+    wait_running(index - FRAME_LEAD);
+    for (int n = 0; n < count; n++) queue_access(OP_READ, QUALITY, 32'h0, OK);
+    expect_sequence("reads of QUALITY");
+    for (int n = 0; n < count; n++) begin
+      quality_seen[n]  = ring_answers[n][31:0];
+      quality_cycle[n] = executions[n].index;
+    end
+  endtask
+
+  // Window k's value is in QUALITY from SNAPSHOT_LAG cycles after its load
+  // until the next load
+  task automatic check_window_read(input logic [31:0] value, input int executed, input int window,
+                                   input logic [31:0] expected, input string what);
+    int first;
+    int last;
+
+    first = window_load(window) + SNAPSHOT_LAG;
+    last  = window_load(window + 1) - 1;
+    if (executed < first || executed > last) begin
+      fail($sformatf("%s: read of QUALITY executed in cycle r+%0d, outside r+%0d to r+%0d", what, executed, first,
+                     last));
+    end else if (value !== expected) begin
+      fail($sformatf("%s: QUALITY reads %s in cycle r+%0d, expected %s", what, quality_text(value), executed,
+                     quality_text(expected)));
+    end else begin
+      $display("%s: QUALITY reads %s in cycle r+%0d (loads at r+%0d and r+%0d)", what, quality_text(value), executed,
+               window_load(window), window_load(window + 1));
+    end
+  endtask
+
+  // As early after the load as the crossing allows
+  task automatic expect_window(input int window, input logic [31:0] expected, input string what,
+                               output logic [31:0] value);
+    read_quality(window_load(window) + SNAPSHOT_LAG + 4, 1);
+    check_window_read(quality_seen[0], quality_cycle[0], window, expected, what);
+    value = quality_seen[0];
+  endtask
+
+  // Two reads on either side of the load that ends window k, either the
+  // first just before the load or the second as early after it as the
+  // crossing allows
+  task automatic expect_boundary(input int window, input logic [31:0] old_word, input logic [31:0] new_word,
+                                 input bit tight_before, input string what);
+    int load;
+
+    load = window_load(window + 1);
+    read_quality(tight_before ? load : load + SNAPSHOT_LAG + 4 - FRAME_GAP, 2);
+    check_window_read(quality_seen[0], quality_cycle[0], window, old_word, {what, ", before the load"});
+    check_window_read(quality_seen[1], quality_cycle[1], window + 1, new_word, {what, ", after the load"});
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Test: link quality against the model, window by window
+  // ---------------------------------------------------------------------------
+
+  task automatic test_quality();
+    logic [31:0] value;
+    bit loaded;
+    bit levels [8];
+    int level_count;
+    int changes;
+
+    phase_of_test = "loading";
+    load_quality("quality", loaded);
+    if (!loaded) return;
+    foreach (levels[n]) levels[n] = 1'b0;
+    changes = 0;
+    for (int k = 0; k < quality_count; k++) begin
+      levels[quality_words[k][18:16]] = 1'b1;
+      if (k > 0 && quality_words[k] != quality_words[k - 1]) changes++;
+    end
+    level_count = 0;
+    foreach (levels[n]) level_count += levels[n];
+    if (level_count < 3) fail($sformatf("the quality case holds %0d SQI levels, at least 3 are needed", level_count));
+    if (changes == 0) fail("QUALITY does not change at any window boundary of the quality case");
+
+    phase_of_test = "windows";
+    start_quality_vectors();
+    start_both();
+    expect_register(QUALITY, 32'h0, "QUALITY before the first window");
+    expect_window(0, quality_words[0], "window 0", value);
+    for (int k = 0; k + 1 < quality_count; k++) begin
+      phase_of_test = $sformatf("windows %0d and %0d", k, k + 1);
+      expect_boundary(k, quality_words[k], quality_words[k + 1], k % 2 == 0, phase_of_test);
+    end
+    stop_quality_vectors("quality");
+    $display("quality: %0d windows at %0d SQI levels, %0d boundaries where QUALITY changes", quality_count, level_count,
+             changes);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Test: overload, a silent far end and data
+  // ---------------------------------------------------------------------------
+
+  localparam int SILENT_WINDOW = 2;
+
+  task automatic test_quality_limits();
+    bit          loaded;
+    logic [31:0] value;
+
+    phase_of_test = "loading";
+    load_quality("overload", loaded);
+    if (!loaded) return;
+    if (quality_count <= SILENT_WINDOW) begin
+      fail($sformatf("the overload case holds %0d windows, the silent far end is window %0d", quality_count,
+                     SILENT_WINDOW));
+      return;
+    end
+
+    // Far-end data in windows 0 and 1, then silence
+    phase_of_test = "data and silence";
+    start_quality_vectors();
+    start_both();
+    for (int k = 0; k <= SILENT_WINDOW; k++) begin
+      expect_window(k, quality_words[k], $sformatf("overload case window %0d", k), value);
+      if (k == SILENT_WINDOW && value[31] !== 1'b0) begin
+        fail($sformatf("QUALITY reads %s after a window of a silent far end, expected valid 0", quality_text(value)));
+      end
+      if (k != SILENT_WINDOW && value[31] !== 1'b1) begin
+        fail($sformatf("QUALITY reads %s after a window of far-end data, expected valid 1", quality_text(value)));
+      end
+    end
+    stop_quality_vectors("overload");
+
+    // ADC held at its floor with the adaptation off, so the error sits at
+    // -8192 from cycle r+9
+    phase_of_test = "error held below -2048";
+    write_register(CTRL, 32'h0);
+    load_quality("overload_held", loaded);
+    if (!loaded) return;
+    between_sym_edges();
+    assert_sym_reset();
+    repeat (40) @(negedge clk_ring);
+    start_quality_vectors();
+    between_sym_edges();
+    rst_sym_n = 1'b1;
+    expect_window(0, quality_words[0], "error held below -2048", value);
+    if (value[15:0] !== 16'hFFFF || value[18:16] !== 3'd0) begin
+      fail($sformatf("QUALITY reads %s after a window of errors below -2048, expected mse 65535 and SQI 0",
+                     quality_text(value)));
+    end
+    stop_quality_vectors("overload_held");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Test: QUALITY through resets of either domain
+  // ---------------------------------------------------------------------------
+
+  localparam int RESET_INTO_WINDOW = 5000;
+  localparam int RESET_READS       = 8;
+
+  task automatic test_quality_reset();
+    bit          loaded;
+    logic [31:0] value;
+    logic [31:0] held;
+    logic [47:0] response;
+    logic        sdo;
+    realtime     since;
+    bit          ready_fell;
+
+    phase_of_test = "loading";
+    load_quality("quality", loaded);
+    if (!loaded) return;
+    if (quality_count < 2 || quality_words[0] == quality_words[1] || !quality_words[0][31] ||
+        quality_words[1][18:0] == 19'h0) begin
+      fail("the quality case needs a valid window 0 and a different window 1 with a nonzero mse");
+      return;
+    end
+
+    phase_of_test = "reset values";
+    start_quality_vectors();
+    start_both();
+    expect_register(ID, ID_VALUE, "ID");
+    expect_register(QUALITY, 32'h0, "QUALITY reset value");
+
+    // The symbol domain's window runs on through a ring reset. The earliest
+    // frame after the release executes 51 clk_ring edges after it.
+    phase_of_test = "ring reset in window 1";
+    wait_running(window_load(0) + RESET_INTO_WINDOW);
+    between_ring_edges();
+    fork
+      pulse_ring_reset(4);
+      begin
+        while (rst_ring_n) ring_cycle(1'b1, 1'b0, sdo);
+        ring_first_read(QUALITY, response);
+      end
+    join
+    if (response !== {OP_READ, OK, QUALITY, quality_words[0]}) begin
+      fail($sformatf("first frame after a ring reset in window 1 returned %h, expected window 0's %s", response,
+                     quality_text(quality_words[0])));
+    end else begin
+      $display("first frame after a ring reset in window 1: QUALITY reads %s", quality_text(response[31:0]));
+    end
+    expect_boundary(0, quality_words[0], quality_words[1], 1'b1, "windows 0 and 1 around a ring reset");
+
+    // STATUS and QUALITY alternate through the reset
+    phase_of_test = "long symbol reset in window 2";
+    wait_running(window_load(1) + RESET_INTO_WINDOW);
+    held = quality_words[1];
+    for (int n = 0; n < RESET_READS; n++) ring_queue.push_back(frame(OP_READ, n % 2 == 0 ? QUALITY : STATUS, 32'h0));
+    fork
+      ring_sequence(1);
+      begin
+        repeat (46) @(negedge clk_ring);
+        between_sym_edges();
+        hold_asserted = $realtime;
+        assert_sym_reset();
+      end
+    join
+    ready_fell = 1'b0;
+    foreach (ring_answers[n]) begin
+      value = ring_answers[n][31:0];
+      since = executions[n].moment - hold_asserted;
+      if (executions[n].sym_reset_n !== 1'b0) fail($sformatf("read %0d executed out of the symbol reset", n));
+      if (n % 2 == 1) begin
+        ready_fell |= !value[0];
+        if (since > RING_BOUND * ring_period && value[0]) begin
+          fail($sformatf("STATUS reads %h %.1f ns into a symbol reset", value, since));
+        end
+      end else if (value[18:0] !== held[18:0] || (value[31] && (ready_fell || since > RING_BOUND * ring_period))) begin
+        fail($sformatf("QUALITY reads %s %.1f ns into a symbol reset, sym_ready fell %0d, expected window 1's %s",
+                       quality_text(value), since, ready_fell, quality_text(held)));
+      end else begin
+        $display("symbol reset: QUALITY reads %s %.1f ns in", quality_text(value), since);
+      end
+    end
+
+    // The frame executes at the first clk_ring edge after the release
+    phase_of_test = "release of the symbol reset";
+    fork
+      read_register(QUALITY, value);
+      begin
+        @(posedge ring_upd);
+        between_sym_edges();
+        rst_sym_n = 1'b1;
+        since = $realtime;
+      end
+    join
+    since = last_execute - since;
+    if (since <= 0.0 || since >= ring_period) begin
+      fail($sformatf("read of QUALITY executed %.1f ns after the symbol reset's release", since));
+    end
+    if (value !== {1'b0, held[30:0]}) begin
+      fail($sformatf("QUALITY reads %s %.1f ns after the symbol reset's release, expected %s", quality_text(value),
+                     since, quality_text({1'b0, held[30:0]})));
+    end else begin
+      $display("release of the symbol reset: QUALITY reads %s %.1f ns after it", quality_text(value), since);
+    end
+
+    // The vectors start again at the new edge r
+    phase_of_test = "first window after the symbol reset";
+    wait_sym_ready();
+    expect_register(QUALITY, 32'h0, "QUALITY after the first snapshot of the symbol domain");
+    expect_boundary(-1, 32'h0, quality_words[0], 1'b1, "first window after the symbol reset");
+    stop_quality_vectors("quality");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Test: coefficient access across a symbol reset
+  // ---------------------------------------------------------------------------
+
+  localparam int COEF_TARGETS  = 3;
+  localparam int FIRST_QUARTER = 4;
+  localparam int LAST_QUARTER  = 16;
+  localparam int COEF_CASES    = COEF_TARGETS * 2 * (LAST_QUARTER - FIRST_QUARTER + 1);
+  localparam int COEF_POLLS    = 6;
+  localparam int RESET_LEAD_NS = 1;
+
+  // 12 periods of 13.333 ns fall 4 ps short of the 160 ns given for the
+  // same minimum (pma_rx Interface, section 6), so the longer is held
+  localparam real SYM_RESET_NS = 160.0;
+
+  localparam logic [11:0] COEF_ADDRESSES [COEF_TARGETS] = '{TAIL_BASE + 12'd29, FFE_BASE + 12'(FFE_MAIN),
+                                                            TABLE_BASE + 12'(256 * 6 + 200)};
+  localparam logic [31:0] COEF_PATTERNS  [COEF_TARGETS] = '{32'hA5C3_8E71, 32'h7E2B_C9D4, 32'h3C5A_96E1};
+  localparam logic [31:0] COEF_RESETS    [COEF_TARGETS] = '{32'h0, MAIN_TAP, 32'h0};
+  localparam int          COEF_WIDTHS    [COEF_TARGETS] = '{24, 22, 32};
+
+  string coef_finding;
+
+  function automatic string coef_name(input int target);
+    case (target)
+      0:       return "tail tap 29";
+      1:       return $sformatf("FFE tap %0d", FFE_MAIN);
+      default: return "table 6 entry 200";
+    endcase
+  endfunction
+
+  function automatic string access_name(input bit read_access);
+    string name;
+    if (read_access) name = "read";
+    else name = "write";
+    return name;
+  endfunction
+
+  function automatic logic [31:0] coef_extend(input int target, input logic [31:0] data);
+    int          shift = 32 - COEF_WIDTHS[target];
+    logic [31:0] high  = data << shift;
+    return $signed(high) >>> shift;
+  endfunction
+
+  function automatic void coef_check(input bit condition, input string text);
+    if (condition) return;
+    if (coef_finding == "") coef_finding = text;
+    else coef_finding = {coef_finding, "; ", text};
+  endfunction
+
+  // Each case is left with the symbol domain swept and nothing pending, which
+  // is where the next one starts. A read is preceded by a write of another
+  // value, so that a word read before the reset differs from the reset value
+  // and read_valid starts from 0.
+  task automatic coef_reset_case(input int target, input bit read_access, input int quarters, output bit passed);
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] expected;
+    logic [31:0] coef_status;
+    logic [31:0] value;
+    realtime     reset_low;
+    int          errors_before;
+    int          earliest;
+    bit          done;
+
+    address       = COEF_ADDRESSES[target];
+    data          = COEF_PATTERNS[target] ^ 32'(quarters << 4 | int'(read_access) << 2);
+    expected      = read_access ? COEF_RESETS[target] : coef_extend(target, data);
+    reset_low     = HOLD_SYM_MIN * sym_period > SYM_RESET_NS ? HOLD_SYM_MIN * sym_period : SYM_RESET_NS;
+    phase_of_test = $sformatf("%s %s, reset %.2f clk_ring cycles after U", coef_name(target), access_name(read_access),
+                              quarters / 4.0);
+    coef_finding  = "";
+    errors_before = errors;
+
+    // Value to tell from the reset value
+    if (read_access) begin
+      ring_queue.push_back(frame(OP_WRITE, address, data));
+      ring_queue.push_back(frame(OP_READ, COEF_STATUS, 32'h0));
+      ring_sequence(1);
+      coef_status = ring_answers[1][31:0];
+      if (coef_status[0]) coef_wait(coef_status);
+      coef_check(ring_answers[0][45:44] === OK, $sformatf("write of %h before the read returned status %0d", data,
+                                                          ring_answers[0][45:44]));
+      coef_check(coef_status === 32'h0, $sformatf("COEF_STATUS %h after the write before the read", coef_status));
+    end
+
+    // Access at edge U. A frame takes 49 clk_ring cycles, so the ports can't
+    // show pending within 4 cycles of U, and every offset expects the access
+    // to be still pending when rst_sym_n falls.
+    ring_queue.push_back(frame(read_access ? OP_READ : OP_WRITE, address, read_access ? READ_FILLER : data));
+    ring_queue.push_back(frame(OP_READ, COEF_STATUS, 32'h0));
+    fork
+      ring_sequence(1);
+      begin
+        @(ring_executed);
+
+        // Lead the quarter point by 1 ns. On a whole cycle the reset would
+        // share a time step with a clk_ring edge, and the simulator's event
+        // order would decide whether the access was still pending.
+        #(quarters * ring_period / 4.0 - RESET_LEAD_NS);
+        assert_sym_reset();
+        #(reset_low);
+        rst_sym_n = 1'b1;
+      end
+    join
+    coef_check(ring_answers[0][45:44] === OK, $sformatf("access returned status %0d", ring_answers[0][45:44]));
+
+    // No access can be carried out before edge r, nor one of a table word
+    // before the sweep has written its last entry
+    earliest = address >= TABLE_BASE ? SWEEP_WORDS : 0;
+    if (executions[1].index < earliest) begin
+      coef_check(ring_answers[1][0] === 1'b1, $sformatf("COEF_STATUS %h in cycle r+%0d, before the access can be done",
+                                                        ring_answers[1][31:0], executions[1].index));
+    end
+
+    // Sweep and access done, then for a write the tap or word read back
+    done = 1'b0;
+    for (int poll = 0; poll < COEF_POLLS && !done; poll++) begin
+      ring_queue.push_back(frame(OP_READ, STATUS, 32'h0));
+      ring_queue.push_back(frame(OP_READ, COEF_STATUS, 32'h0));
+      if (!read_access) begin
+        ring_queue.push_back(frame(OP_READ, address, READ_FILLER));
+        ring_queue.push_back(frame(OP_READ, COEF_STATUS, 32'h0));
+      end
+      ring_queue.push_back(frame(OP_READ, COEF_DATA, 32'h0));
+      ring_sequence(1);
+      done = ring_answers[0][0] === 1'b1 && ring_answers[1][0] === 1'b0;
+    end
+    coef_check(done, $sformatf("STATUS %h, COEF_STATUS %h after %0d polls", ring_answers[0][31:0],
+                               ring_answers[1][31:0], COEF_POLLS));
+
+    if (done && read_access) begin
+      coef_check(ring_answers[1][31:0] === 32'h2, $sformatf("COEF_STATUS %h after the read", ring_answers[1][31:0]));
+      coef_check(ring_answers[2][31:0] === expected, $sformatf("COEF_DATA %h, expected the reset value %h",
+                                                               ring_answers[2][31:0], expected));
+    end
+
+    // The read back is answered BUSY if the acknowledge is late
+    if (done && !read_access) begin
+      coef_check(ring_answers[1][31:0] === 32'h0, $sformatf("COEF_STATUS %h after the write", ring_answers[1][31:0]));
+      coef_status = ring_answers[3][31:0];
+      value       = ring_answers[4][31:0];
+      if (ring_answers[2][45:44] !== OK) begin
+        coef_read(address, value);
+      end else if (coef_status[0]) begin
+        coef_wait(coef_status);
+        coef_check(coef_status === 32'h2, $sformatf("COEF_STATUS %h after the read back", coef_status));
+        read_register(COEF_DATA, value);
+      end else begin
+        coef_check(coef_status === 32'h2, $sformatf("COEF_STATUS %h after the read back", coef_status));
+      end
+      coef_check(value === expected, $sformatf("reads back %h, expected %h", value, expected));
+    end
+
+    passed = coef_finding == "" && errors == errors_before;
+    if (!passed) begin
+      $display("coef_reset FAIL: %s: %s", phase_of_test, coef_finding == "" ? "see the errors above" : coef_finding);
+    end
+  endtask
+
+  task automatic test_coef_reset();
+    bit passed;
+    int cases;
+    int failures;
+
+    adc_source = ADC_QUIET;
+    pcs_source = PCS_IDLE;
+
+    phase_of_test = "start";
+    start_both();
+    wait_sym_ready();
+    write_register(CTRL, 32'h0);
+    expect_register(ACTIVE, 32'h0, "ACTIVE with nothing enabled");
+    $display("coef_reset: %0d cases, %0d targets, read and write, resets %0d ns before %.2f to %.2f clk_ring cycles after U",
+             COEF_CASES, COEF_TARGETS, RESET_LEAD_NS, FIRST_QUARTER / 4.0, LAST_QUARTER / 4.0);
+
+    cases    = 0;
+    failures = 0;
+    for (int target = 0; target < COEF_TARGETS; target++) begin
+      for (int read_access = 0; read_access < 2; read_access++) begin
+        for (int quarters = FIRST_QUARTER; quarters <= LAST_QUARTER; quarters++) begin
+          coef_reset_case(target, read_access[0], quarters, passed);
+          cases++;
+          if (!passed) failures++;
+        end
+      end
+    end
+
+    phase_of_test = "summary";
+    $display("coef_reset: %0d cases run, %0d passed, %0d failed", cases, cases - failures, failures);
+    if (cases != COEF_CASES) fail($sformatf("%0d cases run, %0d expected", cases, COEF_CASES));
+    if (failures != 0) fail($sformatf("%0d of %0d cases failed", failures, cases));
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
 
@@ -2231,6 +3008,8 @@
     ring_release      = 0.0;
     ctrl_shadow       = CTRL_RESET;
     drops_expected    = 0;
+    hold_watch        = 1'b0;
+    hold_moves        = 0;
     phase_of_test     = "start";
     foreach (output_mismatches[i]) output_mismatches[i] = 0;
     foreach (output_first[i]) output_first[i] = 0;
@@ -2265,14 +3044,18 @@
     // start state of zeros the reset synchronizers already read 0, and the
     // registers on gated clocks would never see their reset fall.
     run_clocks();
-    watchdog(WATCHDOG_US);
+    if (test inside {"crossing_hold", "quality", "quality_limits", "quality_reset", "coef_reset"}) begin
+      watchdog(LONG_WATCHDOG_US);
+    end else begin
+      watchdog(WATCHDOG_US);
+    end
     $display("test %s, clk_sym %.3f ns, clk_ring %.3f ns, seed %0d", test, sym_period, ring_period, seed);
     #(4.0 * ring_period);
     assert_sym_reset();
     assert_ring_reset();
 
     if (!(test inside {"workload", "vectors", "ring", "adaptation", "loop", "reset", "traffic", "echo_delay", "phase_bias",
-                       "restore"})) begin
+                       "restore", "crossing_hold", "quality", "quality_limits", "quality_reset", "coef_reset"})) begin
       fail($sformatf("no test named %s", test));
       finish_run();
     end
@@ -2360,5 +3143,45 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (tests_go);
+    if (test == "crossing_hold") begin
+      test_crossing_hold();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (tests_go);
+    if (test == "quality") begin
+      test_quality();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (tests_go);
+    if (test == "quality_limits") begin
+      test_quality_limits();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (tests_go);
+    if (test == "quality_reset") begin
+      test_quality_reset();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (tests_go);
+    if (test == "coef_reset") begin
+      test_coef_reset();
+      finish_run();
+    end
+  end
 
 endmodule
