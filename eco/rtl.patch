diff --git a/rtl/link_quality.sv b/rtl/link_quality.sv
new file mode 100644
index 0000000..dc2e7c9
--- /dev/null
+++ b/rtl/link_quality.sv
@@ -0,0 +1,149 @@
+// ============================================================================
+// link_quality.sv    Windowed mean-square error and quality index
+// ============================================================================
+
+module link_quality (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic [15:0] detector_error,
+  input  logic [2:0]  tentative_level,
+  output logic [15:0] quality_mse,
+  output logic [2:0]  quality_sqi,
+  output logic        quality_valid
+);
+
+  localparam int WINDOW_W = 16;
+  localparam int SQUARE_W = 18;
+  localparam int SUM_W    = SQUARE_W + WINDOW_W;
+
+  // The position counts edges from r and the square sits one edge behind the
+  // error, so the square of a window's first cycle is added at a count of 2.
+  localparam logic [WINDOW_W-1:0] FIRST_ADD = WINDOW_W'(2);
+
+  // A window with at least a quarter of its levels nonzero is valid
+  localparam int VALID_COUNT = 2**(WINDOW_W - 2);
+
+  // ---------------------------------------------------------------------------
+  // Error square
+  // ---------------------------------------------------------------------------
+
+  // Every cross product occurs twice in a square, so it is added once, one
+  // place higher. This takes about half the partial products of a multiplier.
+  function automatic logic [SQUARE_W-1:0] square(input logic [8:0] value);
+    logic [SQUARE_W-1:0] total;
+    total = '0;
+    for (int i = 0; i < 9; i++) begin
+      total = total + (SQUARE_W'(value[i]) << (2 * i));
+      for (int j = i + 1; j < 9; j++) begin
+        total = total + (SQUARE_W'(value[i] && value[j]) << (i + j + 1));
+      end
+    end
+    return total;
+  endfunction
+
+  logic signed [13:0]   error_quarter;
+  logic [8:0]           error_magnitude;
+  logic [SQUARE_W-1:0]  error_square;
+  logic                 level_nonzero;
+
+  assign error_quarter = 14'(signed'(detector_error) >>> 2);
+
+  always_comb begin
+    if (error_quarter > 14'sd511 || error_quarter < -14'sd511) begin
+      error_magnitude = 9'd511;
+    end else if (error_quarter < 0) begin
+      error_magnitude = 9'(-error_quarter);
+    end else begin
+      error_magnitude = error_quarter[8:0];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_square  <= '0;
+      level_nonzero <= 1'b0;
+    end else begin
+      error_square  <= square(error_magnitude);
+      level_nonzero <= |tentative_level;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Window sum and level count
+  // ---------------------------------------------------------------------------
+
+  logic [WINDOW_W-1:0] window_position;
+  logic                window_start;
+  logic                window_running;
+  logic [SUM_W-1:0]    window_sum;
+  logic [WINDOW_W-1:0] level_count;
+
+  assign window_start = (window_position == FIRST_ADD);
+
+  // window_running is set at the first start after the reset, so the start
+  // at edge r+2 restarts the sum but loads no quality.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_position <= '0;
+      window_running  <= 1'b0;
+      window_sum      <= '0;
+      level_count     <= '0;
+    end else begin
+      window_position <= window_position + 1'b1;
+
+      if (window_start) begin
+        window_running <= 1'b1;
+      end
+
+      window_sum <= (window_start ? '0 : window_sum) + SUM_W'(error_square);
+
+      if (window_start) begin
+        level_count <= WINDOW_W'(level_nonzero);
+      end else if (level_nonzero && level_count != '1) begin
+        level_count <= level_count + 1'b1;
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Quality of the window
+  // ---------------------------------------------------------------------------
+
+  logic [15:0] window_mse;
+  logic [2:0]  window_sqi;
+  logic        window_valid;
+  logic        quality_load;
+
+  assign window_mse   = |window_sum[SUM_W-1:32] ? 16'hFFFF : window_sum[31:16];
+  assign window_valid = level_count >= WINDOW_W'(VALID_COUNT);
+
+  // Index from the leading one, 7 below 256 down to 0 from 16384
+  always_comb begin
+    window_sqi = 3'd7;
+    for (int bit_index = 8; bit_index < 14; bit_index++) begin
+      if (window_mse[bit_index]) begin
+        window_sqi = 3'(14 - bit_index);
+      end
+    end
+    if (|window_mse[15:14]) begin
+      window_sqi = 3'd0;
+    end
+  end
+
+  assign quality_load = window_start && window_running;
+
+  // Loaded through a hold mux, not a clock gate, so that the released clock
+  // tree stays as it is
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      quality_mse   <= '0;
+      quality_sqi   <= '0;
+      quality_valid <= 1'b0;
+    end else if (quality_load) begin
+      quality_mse   <= window_mse;
+      quality_sqi   <= window_sqi;
+      quality_valid <= window_valid;
+    end
+  end
+
+endmodule
diff --git a/rtl/pma_rx.sv b/rtl/pma_rx.sv
index e49278a..07ff142 100644
--- a/rtl/pma_rx.sv
+++ b/rtl/pma_rx.sv
@@ -40,6 +40,7 @@ module pma_rx
 
   logic sym_rst_n;
   logic ring_rst_n;
+  logic sym_rst_ring_n;
 
   reset_sync u_sym_reset (
     .clk       (clk_sym),
@@ -55,6 +56,16 @@ module pma_rx
     .rst_out_n (ring_rst_n)
   );
 
+  // The symbol reset in the ring domain clears the coefficient crossing's
+  // done synchronizer, so that an access pending when rst_sym_n falls is
+  // carried out again after the reset.
+  reset_sync u_sym_ring_reset (
+    .clk       (clk_ring),
+    .rst_in_n  (rst_sym_n),
+    .test_mode (test_mode),
+    .rst_out_n (sym_rst_ring_n)
+  );
+
   // Chains are stitched after placement
   assign scan_out = '0;
 
@@ -80,6 +91,9 @@ module pma_rx
   logic [NUM_TABLES-1:0]  dropped_update;
   logic [NUM_TABLES-1:0]  sweep_done;
   logic [INTEG_W-1:0]     loop_integ;
+  logic [15:0]            quality_mse;
+  logic [2:0]             quality_sqi;
+  logic                   quality_valid;
 
   // ---------------------------------------------------------------------------
   // Coefficient access bus
@@ -258,6 +272,20 @@ module pma_rx
     .loop_integ      (loop_integ)
   );
 
+  // ---------------------------------------------------------------------------
+  // Link quality
+  // ---------------------------------------------------------------------------
+
+  link_quality u_link_quality (
+    .clk             (clk_sym),
+    .rst_n           (sym_rst_n),
+    .detector_error  (detector_error),
+    .tentative_level (tentative_level),
+    .quality_mse     (quality_mse),
+    .quality_sqi     (quality_sqi),
+    .quality_valid   (quality_valid)
+  );
+
   // ---------------------------------------------------------------------------
   // Register ring and crossings
   // ---------------------------------------------------------------------------
@@ -265,6 +293,7 @@ module pma_rx
   register_ring u_register_ring (
     .clk_ring       (clk_ring),
     .ring_rst_n     (ring_rst_n),
+    .sym_rst_ring_n (sym_rst_ring_n),
     .ring_sdi       (ring_sdi),
     .ring_upd       (ring_upd),
     .ring_sdo       (ring_sdo),
@@ -289,6 +318,9 @@ module pma_rx
     .sweep_done     (&sweep_done),
     .afe_phase      (afe_phase),
     .loop_integ     (loop_integ),
+    .quality_mse    (quality_mse),
+    .quality_sqi    (quality_sqi),
+    .quality_valid  (quality_valid),
     .coef_start     (coef_start),
     .coef_write     (coef_write),
     .coef_addr      (coef_addr),
diff --git a/rtl/pma_rx_pkg.sv b/rtl/pma_rx_pkg.sv
index baecf7e..421e0de 100644
--- a/rtl/pma_rx_pkg.sv
+++ b/rtl/pma_rx_pkg.sv
@@ -85,6 +85,7 @@ package pma_rx_pkg;
   localparam logic [ADDR_W-1:0] ADDR_LOOP        = 12'h012;
   localparam logic [ADDR_W-1:0] ADDR_ACTIVE      = 12'h013;
   localparam logic [ADDR_W-1:0] ADDR_ACTIVE_STEP = 12'h014;
+  localparam logic [ADDR_W-1:0] ADDR_QUALITY     = 12'h015;
   localparam logic [ADDR_W-1:0] ADDR_COEF_STATUS = 12'h020;
   localparam logic [ADDR_W-1:0] ADDR_COEF_DATA   = 12'h021;
   localparam logic [ADDR_W-1:0] ADDR_TAIL_BASE   = 12'h400;
@@ -95,7 +96,7 @@ package pma_rx_pkg;
   // Reset values
   // ---------------------------------------------------------------------------
 
-  localparam logic [31:0] ID_VALUE     = 32'h5052_0100 | 32'(TAIL_TAPS);
+  localparam logic [31:0] ID_VALUE     = 32'h5052_0200 | 32'(TAIL_TAPS);
   localparam logic [31:0] CTRL_RESET   = 32'h0000_000F;
   localparam logic [31:0] STEP_RESET   = {12'd0, 4'd8, 4'd0, 4'd9, 4'd6, 4'd12};
   localparam logic [31:0] DETECT_RESET = 32'h0000_0000;
diff --git a/rtl/register_ring.sv b/rtl/register_ring.sv
index d7695c3..80b0b2b 100644
--- a/rtl/register_ring.sv
+++ b/rtl/register_ring.sv
@@ -8,6 +8,7 @@ module register_ring
   // Ring domain
   input  logic               clk_ring,
   input  logic               ring_rst_n,
+  input  logic               sym_rst_ring_n,
   input  logic               ring_sdi,
   input  logic               ring_upd,
   output logic               ring_sdo,
@@ -38,6 +39,9 @@ module register_ring
   input  logic               sweep_done,
   input  logic [6:0]         afe_phase,
   input  logic [INTEG_W-1:0] loop_integ,
+  input  logic [15:0]        quality_mse,
+  input  logic [2:0]         quality_sqi,
+  input  logic               quality_valid,
 
   // Coefficient bus
   output logic               coef_start,
@@ -70,6 +74,9 @@ module register_ring
   logic [15:0]       loop_value;
   logic [7:0]        status_ctrl;
   logic [19:0]       status_step;
+  logic [15:0]       status_mse;
+  logic [2:0]        status_sqi;
+  logic              status_valid;
 
   logic              coef_accept;
   logic              coef_idle;
@@ -111,6 +118,9 @@ module register_ring
     .loop_value      (loop_value),
     .active_ctrl     (status_ctrl),
     .active_step     (status_step),
+    .quality_mse     (status_mse),
+    .quality_sqi     (status_sqi),
+    .quality_valid   (status_valid),
     .coef_idle       (coef_idle),
     .coef_pending    (coef_pending),
     .coef_read_valid (coef_read_valid),
@@ -177,6 +187,9 @@ module register_ring
     .cfg_adopted     (cfg_adopted),
     .active_ctrl     (active_ctrl),
     .active_step     (active_step),
+    .quality_mse     (quality_mse),
+    .quality_sqi     (quality_sqi),
+    .quality_valid   (quality_valid),
     .sym_ready       (sym_ready),
     .status_adopted  (status_adopted),
     .phase_code      (phase_code),
@@ -184,7 +197,10 @@ module register_ring
     .dropped_updates (dropped_updates),
     .loop_value      (loop_value),
     .status_ctrl     (status_ctrl),
-    .status_step     (status_step)
+    .status_step     (status_step),
+    .status_mse      (status_mse),
+    .status_sqi      (status_sqi),
+    .status_valid    (status_valid)
   );
 
   // ---------------------------------------------------------------------------
@@ -196,25 +212,26 @@ module register_ring
   assign coef_is_write = (op == OP_WRITE);
 
   ring_coef_cdc u_coef_cdc (
-    .clk_ring   (clk_ring),
-    .ring_rst_n (ring_rst_n),
-    .clk_sym    (clk_sym),
-    .sym_rst_n  (sym_rst_n),
-    .scan_en    (scan_en),
-    .accept     (coef_accept),
-    .write      (coef_is_write),
-    .address    (address),
-    .data       (data),
-    .idle       (coef_idle),
-    .pending    (coef_pending),
-    .read_valid (coef_read_valid),
-    .read_data  (coef_data),
-    .coef_start (coef_start),
-    .coef_write (coef_write),
-    .coef_addr  (coef_addr),
-    .coef_wdata (coef_wdata),
-    .coef_ack   (coef_ack),
-    .coef_rdata (coef_rdata)
+    .clk_ring       (clk_ring),
+    .ring_rst_n     (ring_rst_n),
+    .sym_rst_ring_n (sym_rst_ring_n),
+    .clk_sym        (clk_sym),
+    .sym_rst_n      (sym_rst_n),
+    .scan_en        (scan_en),
+    .accept         (coef_accept),
+    .write          (coef_is_write),
+    .address        (address),
+    .data           (data),
+    .idle           (coef_idle),
+    .pending        (coef_pending),
+    .read_valid     (coef_read_valid),
+    .read_data      (coef_data),
+    .coef_start     (coef_start),
+    .coef_write     (coef_write),
+    .coef_addr      (coef_addr),
+    .coef_wdata     (coef_wdata),
+    .coef_ack       (coef_ack),
+    .coef_rdata     (coef_rdata)
   );
 
 endmodule
diff --git a/rtl/ring_coef_cdc.sv b/rtl/ring_coef_cdc.sv
index 040701c..20f9605 100644
--- a/rtl/ring_coef_cdc.sv
+++ b/rtl/ring_coef_cdc.sv
@@ -7,6 +7,7 @@ module ring_coef_cdc
 (
   input  logic              clk_ring,
   input  logic              ring_rst_n,
+  input  logic              sym_rst_ring_n,
   input  logic              clk_sym,
   input  logic              sym_rst_n,
   input  logic              scan_en,
@@ -46,9 +47,16 @@ module ring_coef_cdc
   logic                read_clk;
   logic [DATA_W-1:0]   result_transfer;
 
+  // A done flag that the synchronizer took just before a symbol reset
+  // would end an access that the reset undid. The symbol reset clears it
+  // too, so the request stays up and the access is carried out again.
+  logic done_rst_n;
+
+  assign done_rst_n = ring_rst_n && sym_rst_ring_n;
+
   sync_2ff u_done_sync (
     .clk   (clk_ring),
-    .rst_n (ring_rst_n),
+    .rst_n (done_rst_n),
     .d     (done),
     .q     (done_sync)
   );
diff --git a/rtl/ring_config_cdc.sv b/rtl/ring_config_cdc.sv
index ffc1eab..eeab8cd 100644
--- a/rtl/ring_config_cdc.sv
+++ b/rtl/ring_config_cdc.sv
@@ -45,15 +45,16 @@ module ring_config_cdc
 
   assign ring_idle = !request && !acknowledge_sync;
 
+  // The gate stays closed while the ring domain is in reset, because the
+  // symbol side may still be adopting the word held when the reset asserted.
   clock_gate u_transfer_gate (
     .clk       (clk_ring),
-    .enable    (ring_idle),
+    .enable    (ring_idle && ring_rst_n),
     .scan_en   (scan_en),
     .gated_clk (transfer_clk)
   );
 
-  // The transfer register has no reset because a ring reset must never
-  // change a word that the symbol side is adopting.
+  // Transfer register, no reset
   always_ff @(posedge transfer_clk) begin
     config_transfer <= {detect, step, ctrl};
   end
diff --git a/rtl/ring_registers.sv b/rtl/ring_registers.sv
index 497ca48..eba723f 100644
--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -31,6 +31,9 @@ module ring_registers
   input  logic [15:0]       loop_value,
   input  logic [7:0]        active_ctrl,
   input  logic [19:0]       active_step,
+  input  logic [15:0]       quality_mse,
+  input  logic [2:0]        quality_sqi,
+  input  logic              quality_valid,
 
   // Coefficient access
   input  logic              coef_idle,
@@ -100,6 +103,9 @@ module ring_registers
       ADDR_ACTIVE_STEP: begin
         read_value = DATA_W'(active_step);
       end
+      ADDR_QUALITY: begin
+        read_value = {quality_valid && sym_ready, 12'd0, quality_sqi, quality_mse};
+      end
       ADDR_COEF_STATUS: begin
         read_value = DATA_W'({coef_read_valid, coef_pending});
       end
diff --git a/rtl/ring_status_cdc.sv b/rtl/ring_status_cdc.sv
index dd2489a..8d38da8 100644
--- a/rtl/ring_status_cdc.sv
+++ b/rtl/ring_status_cdc.sv
@@ -20,6 +20,9 @@ module ring_status_cdc
   input  logic               cfg_adopted,
   input  logic [7:0]         active_ctrl,
   input  logic [19:0]        active_step,
+  input  logic [15:0]        quality_mse,
+  input  logic [2:0]         quality_sqi,
+  input  logic               quality_valid,
 
   // Ring domain
   output logic               sym_ready,
@@ -29,10 +32,13 @@ module ring_status_cdc
   output logic [15:0]        dropped_updates,
   output logic [15:0]        loop_value,
   output logic [7:0]         status_ctrl,
-  output logic [19:0]        status_step
+  output logic [19:0]        status_step,
+  output logic [15:0]        status_mse,
+  output logic [2:0]         status_sqi,
+  output logic               status_valid
 );
 
-  localparam int SNAPSHOT_W = 1 + 7 + 16 + 16 + 16 + 8 + 20;
+  localparam int SNAPSHOT_W = 1 + 7 + 16 + 16 + 16 + 8 + 20 + 16 + 3 + 1;
 
   // ---------------------------------------------------------------------------
   // Counters and ready flag
@@ -87,16 +93,19 @@ module ring_status_cdc
 
   assign sym_idle = !request && !acknowledge_sync;
 
+  // The gate stays closed while the symbol domain is in reset, because the
+  // ring side may still be loading the word held when the reset asserted.
   clock_gate u_snapshot_gate (
     .clk       (clk_sym),
-    .enable    (sym_idle),
+    .enable    (sym_idle && sym_rst_n),
     .scan_en   (scan_en),
     .gated_clk (snapshot_clk)
   );
 
   // Transfer register, no reset
   always_ff @(posedge snapshot_clk) begin
-    snapshot <= {active_step, active_ctrl, loop_integ[INTEG_W-1:8], dropped_count, unused_count,
+    snapshot <= {quality_valid, quality_sqi, quality_mse,
+                 active_step, active_ctrl, loop_integ[INTEG_W-1:8], dropped_count, unused_count,
                  afe_phase, cfg_adopted};
   end
 
@@ -154,8 +163,12 @@ module ring_status_cdc
       loop_value      <= '0;
       status_ctrl     <= '0;
       status_step     <= '0;
+      status_mse      <= '0;
+      status_sqi      <= '0;
+      status_valid    <= 1'b0;
     end else begin
-      {status_step, status_ctrl, loop_value, dropped_updates, unused_codes,
+      {status_valid, status_sqi, status_mse,
+       status_step, status_ctrl, loop_value, dropped_updates, unused_codes,
        phase_code, status_adopted} <= snapshot;
     end
   end
