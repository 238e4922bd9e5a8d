diff --git a/model/kodiak.py b/model/kodiak.py
index b09aba7..ad301e6 100644
--- a/model/kodiak.py
+++ b/model/kodiak.py
@@ -236,14 +236,16 @@ class BatchResult:
     weight_sat: int
     outputs: list
     matrix: dict
+    held: int = 0
 
 
 class Canceller:
     """Kodiak-ECA from one core reset on, one batch of 512 samples a call.
 
-    The state that runs across batches is the last five rotated reference values of each Doppler bin, zero
-    after a core reset. The apply lane keeps delay lines of its own, but they see the same samples in the same
-    order, so one copy serves both.
+    The state that runs across batches is the last five rotated reference values of each Doppler bin and the
+    weight set that the last batch delivered, with whether it was that batch's own solved set (an adapted set).
+    A core reset clears both. The apply lane keeps delay lines of its own, but they see the same samples in the
+    same order, so one copy serves both.
     """
 
     def __init__(self, lanes=6):
@@ -254,11 +256,13 @@ class Canceller:
         self.reset()
 
     def reset(self):
-        """Core reset: the delay lines return to zero."""
+        """Core reset: the delay lines and the weight sets return to zero, and no adapted set stands."""
         self.history_re = numpy.zeros((len(BINS), DELAYS - 1), dtype=numpy.int64)
         self.history_im = numpy.zeros((len(BINS), DELAYS - 1), dtype=numpy.int64)
+        self.delivered = [(0, 0)] * COLUMNS
+        self.adapted = False
 
-    def run_batch(self, samples, cancel=1, diag_load=fp32.ONE):
+    def run_batch(self, samples, cancel=1, diag_load=fp32.ONE, hold=0):
         """Run one batch of 512 (ref_i, ref_q, surv_i, surv_q) samples with the batch's configuration."""
         data = numpy.array(samples, dtype=numpy.int64).reshape(-1, 4)
         if len(data) != BATCH:
@@ -267,19 +271,36 @@ class Canceller:
             raise ValueError('sample parts must be signed 16-bit')
         ref_re, ref_im, s_re, s_im = data.T
 
-        # accumulate, solve and apply the batch
+        # accumulate and solve the batch
         x_re, x_im, self.history_re, self.history_im = basis(self.history_re, self.history_im, ref_re, ref_im)
         sums = accumulate(x_re, x_im, s_re, s_im)
         solution = solve(sums, diag_load, cancel)
-        out_re, out_im = apply(solution.weights, x_re, x_im, s_re, s_im)
+
+        # A held batch with an adapted set behind it reports its pivot status but keeps the delivered set and
+        # raises no weight flag. CANCEL at 0 is never held, so that the output equals the input.
+        held = bool(hold and cancel and self.adapted)
+        if held:
+            weights = self.delivered
+            nonfinite = 0
+            weight_sat = 0
+        else:
+            weights = solution.weights
+            nonfinite = solution.nonfinite
+            weight_sat = solution.weight_sat
+            self.delivered = weights
+            self.adapted = bool(cancel and not solution.pivot_fail and not solution.nonfinite)
+
+        # apply the weights
+        out_re, out_im = apply(weights, x_re, x_im, s_re, s_im)
 
         return BatchResult(
             sums=sums,
-            weights=solution.weights,
+            weights=weights,
             pivot_fail=solution.pivot_fail,
             fail_column=solution.fail_column,
-            nonfinite=solution.nonfinite,
-            weight_sat=solution.weight_sat,
+            nonfinite=nonfinite,
+            weight_sat=weight_sat,
             outputs=list(zip(out_re.tolist(), out_im.tolist())),
             matrix=solution.matrix,
+            held=int(held),
         )
diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index 28c39b6..294f3f2 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -18,6 +18,7 @@ module apb_registers #(
     input  logic        scan_en,
     output logic        config_valid,
     output logic        config_cancel,
+    output logic        config_hold,
     output logic [31:0] config_diag_load,
     input  logic        status_event,
     input  logic        status_pivot_fail,
@@ -48,6 +49,7 @@ module apb_registers #(
     logic        write_diag_load;
     logic        write_status;
     logic        control_cancel;
+    logic        control_hold;
     logic [31:0] diag_load;
     logic        diag_load_clk;
     logic [2:0]  status_clear;
@@ -90,7 +92,7 @@ module apb_registers #(
     always_comb begin
         case (word)
             IdWord: read_value = IdValue;
-            ControlWord: read_value = {31'd0, control_cancel};
+            ControlWord: read_value = {30'd0, control_hold, control_cancel};
             DiagLoadWord: read_value = diag_load;
             StatusWord: read_value = {19'd0, fail_column, 5'd0, weight_sat, nonfinite, pivot_fail};
             LanesWord: read_value = LanesValue;
@@ -114,6 +116,15 @@ module apb_registers #(
         end
     end
 
+    // HOLD, beside CANCEL
+    always_ff @(posedge pclk) begin
+        if (apb_reset) begin
+            control_hold <= 1'b0;
+        end else if (write_control) begin
+            control_hold <= pwdata[1];
+        end
+    end
+
     // Hold DIAG_LOAD
     clock_gate u_diag_load_gate (
         .clk         (pclk),
@@ -151,12 +162,14 @@ module apb_registers #(
         .scan_en             (scan_en),
         .configuration_write (write_control | write_diag_load),
         .control_cancel      (control_cancel),
+        .control_hold        (control_hold),
         .diag_load           (diag_load),
         .clk                 (clk),
         .core_reset          (core_reset),
         .core_settled        (core_settled),
         .config_valid        (config_valid),
         .config_cancel       (config_cancel),
+        .config_hold         (config_hold),
         .config_diag_load    (config_diag_load)
     );
 
diff --git a/rtl/batch_control.sv b/rtl/batch_control.sv
index 6cda383..87afb84 100644
--- a/rtl/batch_control.sv
+++ b/rtl/batch_control.sv
@@ -9,6 +9,7 @@ module batch_control #(
     input  logic             head_valid,
     output logic             pop,
     input  logic             accepted_cancel,
+    input  logic             accepted_hold,
     input  logic [31:0]      accepted_diag_load,
     output logic [8:0]       sample_index,
     output logic             sample_first,
@@ -28,6 +29,7 @@ module batch_control #(
     input  logic             load_ready,
     output logic             load_start,
     output logic             load_cancel,
+    output logic             load_hold,
     output logic [31:0]      load_diag_load,
     input  logic             apply_done,
     input  logic             apply_done_bank
@@ -104,6 +106,7 @@ module batch_control #(
 
     always_ff @(posedge config_clk) begin
         load_cancel <= accepted_cancel;
+        load_hold <= accepted_hold;
         load_diag_load <= accepted_diag_load;
     end
 
diff --git a/rtl/config_crossing.sv b/rtl/config_crossing.sv
index e58859d..34c7b11 100644
--- a/rtl/config_crossing.sv
+++ b/rtl/config_crossing.sv
@@ -6,12 +6,14 @@ module config_crossing (
     input  logic        scan_en,
     input  logic        configuration_write,
     input  logic        control_cancel,
+    input  logic        control_hold,
     input  logic [31:0] diag_load,
     input  logic        clk,
     input  logic        core_reset,
     input  logic        core_settled,
     output logic        config_valid,
     output logic        config_cancel,
+    output logic        config_hold,
     output logic [31:0] config_diag_load
 );
 
@@ -26,6 +28,7 @@ module config_crossing (
     logic        config_load_clk;
     logic        transfer_request;
     logic        snapshot_cancel;
+    logic        snapshot_hold;
     logic [31:0] snapshot_diag_load;
     logic        request_sync;
     logic        transfer_acknowledge;
@@ -75,6 +78,7 @@ module config_crossing (
 
     always_ff @(posedge config_load_clk) begin
         snapshot_cancel <= control_cancel;
+        snapshot_hold <= control_hold;
         snapshot_diag_load <= diag_load;
     end
 
@@ -115,10 +119,12 @@ module config_crossing (
         if (core_reset) begin
             config_valid <= 1'b0;
             config_cancel <= 1'b1;
+            config_hold <= 1'b0;
             config_diag_load <= DiagLoadDefault;
         end else begin
             config_valid <= 1'b1;
             config_cancel <= snapshot_cancel;
+            config_hold <= snapshot_hold;
             config_diag_load <= snapshot_diag_load;
         end
     end
diff --git a/rtl/kodiak_eca.sv b/rtl/kodiak_eca.sv
index a3894bd..1f5f27f 100644
--- a/rtl/kodiak_eca.sv
+++ b/rtl/kodiak_eca.sv
@@ -55,6 +55,7 @@ module kodiak_eca #(
     logic                apb_reset;
     logic                config_valid;
     logic                config_cancel;
+    logic                config_hold;
     logic [31:0]         config_diag_load;
     logic                status_event;
     logic                status_pivot_fail;
@@ -64,6 +65,7 @@ module kodiak_eca #(
     logic [15:0]         status_solve_cycles;
     logic                batch_ended;
     logic                accepted_cancel;
+    logic                accepted_hold;
     logic [31:0]         accepted_diag_load;
     logic                head_valid;
     logic [63:0]         head_data;
@@ -91,6 +93,7 @@ module kodiak_eca #(
     logic                load_ready;
     logic                load_start;
     logic                load_cancel;
+    logic                load_hold;
     logic [31:0]         load_diag_load;
     logic                load_valid;
     logic [47:0]         load_sum_re;
@@ -169,6 +172,7 @@ module kodiak_eca #(
         .scan_en             (scan_en),
         .config_valid        (config_valid),
         .config_cancel       (config_cancel),
+        .config_hold         (config_hold),
         .config_diag_load    (config_diag_load),
         .status_event        (status_event),
         .status_pivot_fail   (status_pivot_fail),
@@ -189,9 +193,11 @@ module kodiak_eca #(
         .s_axis_tready      (s_axis_tready),
         .config_valid       (config_valid),
         .config_cancel      (config_cancel),
+        .config_hold        (config_hold),
         .config_diag_load   (config_diag_load),
         .batch_ended        (batch_ended),
         .accepted_cancel    (accepted_cancel),
+        .accepted_hold      (accepted_hold),
         .accepted_diag_load (accepted_diag_load),
         .head_valid         (head_valid),
         .head_data          (head_data),
@@ -205,6 +211,7 @@ module kodiak_eca #(
         .head_valid         (head_valid),
         .pop                (pop),
         .accepted_cancel    (accepted_cancel),
+        .accepted_hold      (accepted_hold),
         .accepted_diag_load (accepted_diag_load),
         .sample_index       (sample_index),
         .sample_first       (sample_first),
@@ -224,6 +231,7 @@ module kodiak_eca #(
         .load_ready         (load_ready),
         .load_start         (load_start),
         .load_cancel        (load_cancel),
+        .load_hold          (load_hold),
         .load_diag_load     (load_diag_load),
         .apply_done         (apply_done),
         .apply_done_bank    (apply_done_bank)
@@ -312,6 +320,7 @@ module kodiak_eca #(
         .load_start         (load_start),
         .load_diag_load     (load_diag_load),
         .load_cancel        (load_cancel),
+        .load_hold          (load_hold),
         .load_valid         (load_valid),
         .load_sum_re        (load_sum_re),
         .load_sum_im        (load_sum_im),
diff --git a/rtl/solve_unit.sv b/rtl/solve_unit.sv
index 0ea1230..5aaa450 100644
--- a/rtl/solve_unit.sv
+++ b/rtl/solve_unit.sv
@@ -8,6 +8,7 @@ module solve_unit (
     input  logic        load_start,
     input  logic [31:0] load_diag_load,
     input  logic        load_cancel,
+    input  logic        load_hold,
     input  logic        load_valid,
     input  logic [47:0] load_sum_re,
     input  logic [47:0] load_sum_im,
@@ -109,6 +110,7 @@ module solve_unit (
     logic [1:0] bank_busy;
     logic [1:0] bank_loaded;
     logic [1:0] bank_cancel;
+    logic [1:0] bank_hold;
     logic       load_accept;
     logic [1:0] busy_next;
     logic       loader_write_valid;
@@ -127,6 +129,7 @@ module solve_unit (
             bank_busy <= 2'b00;
             bank_loaded <= 2'b00;
             bank_cancel <= 2'b00;
+            bank_hold <= 2'b00;
             load_ready <= 1'b0;
         end else begin
             bank_busy <= busy_next;
@@ -134,6 +137,7 @@ module solve_unit (
             if (load_accept) begin
                 load_pointer <= !load_pointer;
                 bank_cancel[load_pointer] <= load_cancel;
+                bank_hold[load_pointer] <= load_hold;
             end
             if (loader_write_last) begin
                 bank_loaded[loader_write_bank] <= 1'b1;
@@ -169,6 +173,7 @@ module solve_unit (
     logic [4:0] timer;
     logic       backward;
     logic       solve_cancel;
+    logic       solve_hold;
     logic       pivot_done;
     logic       pivot_fail;
 
@@ -439,6 +444,7 @@ module solve_unit (
             timer <= 5'd0;
             backward <= 1'b0;
             solve_cancel <= 1'b0;
+            solve_hold <= 1'b0;
         end else begin
             state <= next_state;
             column <= next_column;
@@ -448,6 +454,7 @@ module solve_unit (
             backward <= next_backward;
             if (solve_start) begin
                 solve_cancel <= bank_cancel[solve_pointer];
+                solve_hold <= bank_hold[solve_pointer];
             end
         end
     end
@@ -756,6 +763,8 @@ module solve_unit (
     logic nonfinite;
     logic saturation;
     logic zero_weights;
+    logic adapted;
+    logic held;
     logic out_fire;
     logic back_scale;
 
@@ -763,6 +772,10 @@ module solve_unit (
     assign back_scale = scale_keep && (op_mode[STAGE_PRODUCT] == MODE_BACK);
     assign zero_weights = pivot_failed || !solve_cancel || nonfinite;
 
+    // A held batch keeps the adapted set that stands behind it: it delivers no weights and raises no weight flag.
+    // CANCEL at 0 wins, and with no adapted set the batch delivers its own weights.
+    assign held = solve_hold && solve_cancel && adapted;
+
     always_ff @(posedge clk) begin
         if (core_reset || solve_start) begin
             pivot_failed <= 1'b0;
@@ -798,7 +811,7 @@ module solve_unit (
             weight_valid <= 1'b0;
             weights_done <= 1'b0;
         end else begin
-            weight_valid <= out_fire;
+            weight_valid <= out_fire && !held;
             weights_done <= out_fire && op_last[STAGE_WEIGHT];
         end
     end
@@ -830,11 +843,16 @@ module solve_unit (
             status_fail_column <= 5'd0;
             status_nonfinite <= 1'b0;
             status_weight_sat <= 1'b0;
+            adapted <= 1'b0;
         end else begin
             status_pivot_fail <= pivot_failed;
             status_fail_column <= failed_column;
-            status_nonfinite <= nonfinite && solve_cancel;
-            status_weight_sat <= (saturation || saturated_re || saturated_im) && !zero_weights;
+            status_nonfinite <= nonfinite && solve_cancel && !held;
+            status_weight_sat <= (saturation || saturated_re || saturated_im) && !zero_weights && !held;
+            // The set stands when the batch delivered its own solved weights, and a held batch leaves it as it is
+            if (!held) begin
+                adapted <= !zero_weights;
+            end
         end
     end
 
diff --git a/rtl/stream_input.sv b/rtl/stream_input.sv
index 05d7a81..3638544 100644
--- a/rtl/stream_input.sv
+++ b/rtl/stream_input.sv
@@ -10,9 +10,11 @@ module stream_input (
     output logic        s_axis_tready,
     input  logic        config_valid,
     input  logic        config_cancel,
+    input  logic        config_hold,
     input  logic [31:0] config_diag_load,
     output logic        batch_ended,
     output logic        accepted_cancel,
+    output logic        accepted_hold,
     output logic [31:0] accepted_diag_load,
     output logic        head_valid,
     output logic [63:0] head_data,
@@ -113,6 +115,7 @@ module stream_input (
 
     always_ff @(posedge config_clk) begin
         accepted_cancel <= config_cancel;
+        accepted_hold <= config_hold;
         accepted_diag_load <= config_diag_load;
     end
 
diff --git a/tb/apb_registers_tb.sv b/tb/apb_registers_tb.sv
index f4149e2..e574d80 100644
--- a/tb/apb_registers_tb.sv
+++ b/tb/apb_registers_tb.sv
@@ -29,6 +29,7 @@ module apb_registers_tb;
     logic scan_en = 1'b0;
     logic config_valid;
     logic config_cancel;
+    logic config_hold;
     logic [31:0] config_diag_load;
     logic status_event = 1'b0;
     logic status_pivot_fail = 1'b0;
@@ -44,7 +45,8 @@ module apb_registers_tb;
         .pclk(pclk), .apb_reset(apb_reset), .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite),
         .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr),
         .clk(clk), .core_reset(core_reset), .scan_en(scan_en),
-        .config_valid(config_valid), .config_cancel(config_cancel), .config_diag_load(config_diag_load),
+        .config_valid(config_valid), .config_cancel(config_cancel), .config_hold(config_hold),
+        .config_diag_load(config_diag_load),
         .status_event(status_event), .status_pivot_fail(status_pivot_fail), .status_fail_column(status_fail_column),
         .status_nonfinite(status_nonfinite), .status_weight_sat(status_weight_sat),
         .status_solve_cycles(status_solve_cycles)
@@ -116,6 +118,7 @@ module apb_registers_tb;
 
     // ---------------------------------------------------------------- register model (pclk)
     logic m_cancel;
+    logic m_hold;
     logic [31:0] m_diag;
     logic m_pivot, m_nonfinite, m_sat;
     logic [4:0] m_column;
@@ -125,7 +128,7 @@ module apb_registers_tb;
     int same_cycle_clears = 0;
 
     // Configuration history: every register state that the core may adopt
-    logic [32:0] history [$];
+    logic [33:0] history [$];
     longint history_time [$];
     int adopted = 0;
 
@@ -144,7 +147,7 @@ module apb_registers_tb;
         if (address[11:5] != 0) return 32'd0;
         case (address[4:2])
             3'd0: return 32'h4B454341;
-            3'd1: return {31'd0, m_cancel};
+            3'd1: return {30'd0, m_hold, m_cancel};
             3'd2: return m_diag;
             3'd3: return {19'd0, m_column, 5'd0, m_sat, m_nonfinite, m_pivot};
             3'd4: return 32'd6;
@@ -162,8 +165,8 @@ module apb_registers_tb;
         logic write;
         logic received;
         logic [2:0] clear;
-        logic [32:0] previous_state;
-        previous_state = {m_cancel, m_diag};
+        logic [33:0] previous_state;
+        previous_state = {m_hold, m_cancel, m_diag};
         received = dut.event_received;
 
         // Expected outputs for the next cycle
@@ -177,19 +180,20 @@ module apb_registers_tb;
 
         if (apb_reset) begin
             m_cancel = 1'b1;
+            m_hold = 1'b0;
             m_diag = 32'h3F800000;
             {m_pivot, m_nonfinite, m_sat} = '0;
             m_column = '0;
             m_cycles = '0;
             m_count = '0;
-            if (history.size() == 0 || history[$] != {m_cancel, m_diag}) begin
-                history.push_back({m_cancel, m_diag});
+            if (history.size() == 0 || history[$] != {m_hold, m_cancel, m_diag}) begin
+                history.push_back({m_hold, m_cancel, m_diag});
                 history_time.push_back($time);
             end
         end else begin
             write = psel && penable && pwrite && mapped(paddr);
             clear = (write && paddr[4:2] == 3'd3) ? pwdata[2:0] : 3'd0;
-            if (write && paddr[4:2] == 3'd1) m_cancel = pwdata[0];
+            if (write && paddr[4:2] == 3'd1) {m_hold, m_cancel} = pwdata[1:0];
             if (write && paddr[4:2] == 3'd2) m_diag = pwdata;
             if (received && (clear & {dut.message_weight_sat, dut.message_nonfinite, dut.message_pivot_fail}) != 0) begin
                 same_cycle_clears++;
@@ -203,7 +207,7 @@ module apb_registers_tb;
                 m_count = m_count + 16'd1;
             end
             if (write && (paddr[4:2] == 3'd1 || paddr[4:2] == 3'd2)) begin
-                history.push_back({m_cancel, m_diag});
+                history.push_back({m_hold, m_cancel, m_diag});
                 history_time.push_back($time);
             end
         end
@@ -225,7 +229,7 @@ module apb_registers_tb;
         if (!(psel && penable && !pwrite) && prdata !== 0) fail("prdata not zero outside a read access");
         if (!(psel && penable) && pslverr !== 1'b0) fail("pslverr outside an access phase");
         if (!apb_reset) begin
-            if (dut.control_cancel !== m_cancel || dut.diag_load !== m_diag) fail($sformatf("configuration registers %b %h differ from the model %b %h", dut.control_cancel, dut.diag_load, m_cancel, m_diag));
+            if (dut.control_hold !== m_hold || dut.control_cancel !== m_cancel || dut.diag_load !== m_diag) fail($sformatf("configuration registers %b %b %h differ from the model %b %b %h", dut.control_hold, dut.control_cancel, dut.diag_load, m_hold, m_cancel, m_diag));
             if ({dut.pivot_fail, dut.nonfinite, dut.weight_sat} !== {m_pivot, m_nonfinite, m_sat}) fail("sticky flags differ from the model");
             if (dut.fail_column !== m_column || dut.solve_cycles !== m_cycles || dut.batch_count !== m_count) fail("column, cycles or count differ from the model");
         end
@@ -321,13 +325,13 @@ module apb_registers_tb;
 
     logic previous_reset = 1'b0;
     logic previous_valid = 1'b0;
-    logic [32:0] previous_value = '0;
+    logic [33:0] previous_value = '0;
 
     bit core_reset_seen = 0;
 
     always @(negedge clk) begin
-        logic [32:0] value;
-        value = {config_cancel, config_diag_load};
+        logic [33:0] value;
+        value = {config_hold, config_cancel, config_diag_load};
         if (core_reset === 1'b1 && previous_reset === 1'b1) core_reset_seen = 1;
         if (!core_reset_seen) begin
             previous_reset = core_reset;
@@ -426,8 +430,8 @@ module apb_registers_tb;
         #(Quiet);
         @(posedge pclk);
         #1;
-        if (config_valid !== 1'b1 || {config_cancel, config_diag_load} !== {m_cancel, m_diag}) begin
-            fail($sformatf("%s: core holds %b %b %h, registers %b %h", where, config_valid, config_cancel, config_diag_load, m_cancel, m_diag));
+        if (config_valid !== 1'b1 || {config_hold, config_cancel, config_diag_load} !== {m_hold, m_cancel, m_diag}) begin
+            fail($sformatf("%s: core holds %b %b %b %h, registers %b %b %h", where, config_valid, config_hold, config_cancel, config_diag_load, m_hold, m_cancel, m_diag));
         end
         check_events_delivered();
     endtask
diff --git a/tb/kodiak_eca_tb.sv b/tb/kodiak_eca_tb.sv
index 2d1c3cf..6d2ec7b 100644
--- a/tb/kodiak_eca_tb.sv
+++ b/tb/kodiak_eca_tb.sv
@@ -102,6 +102,7 @@ module kodiak_eca_tb;
 
   // Run settings
   string test_name = "workload";
+  string cases_folder = "tests/cases/";
   int seed = 1;
   real clk_period = 0.709;
   bit pclk_jitter = 1'b0;
@@ -238,13 +239,21 @@ module kodiak_eca_tb;
     return batch_words[batch][32];
   endfunction
 
+  function automatic logic batch_hold(input int batch);
+    return batch_words[batch][33];
+  endfunction
+
+  function automatic logic batch_kept(input int batch);
+    return batch_words[batch][34];
+  endfunction
+
   function automatic logic [15:0] batch_status(input int batch);
     return batch_words[batch][63:48];
   endfunction
 
   // Vector loading
   task automatic load_vectors();
-    string folder = {"tests/cases/", test_name, "/"};
+    string folder = {cases_folder, test_name, "/"};
     for (int b = 0; b < MAX_BATCHES; b++) begin
       batch_words[b] = '0;
       first_in_cycle[b] = -1;
@@ -628,7 +637,7 @@ module kodiak_eca_tb;
 
   task automatic model_write(input logic [11:0] address, input logic [31:0] data);
     case (address[11:2])
-      CONTROL_ADDRESS[11:2]: shadow_control = {31'b0, data[0]};
+      CONTROL_ADDRESS[11:2]: shadow_control = {30'b0, data[1:0]};
       DIAG_LOAD_ADDRESS[11:2]: shadow_load = data;
       STATUS_ADDRESS[11:2]: expected_flags = expected_flags & ~data[2:0];
       default: ;
@@ -755,8 +764,8 @@ module kodiak_eca_tb;
   task automatic configure_for(input int batch);
     bit wrote = 1'b0;
     apb_acquire();
-    if (batch_cancel(batch) !== shadow_control[0]) begin
-      apb_write_raw(CONTROL_ADDRESS, {31'b0, batch_cancel(batch)});
+    if ({batch_hold(batch), batch_cancel(batch)} !== shadow_control[1:0]) begin
+      apb_write_raw(CONTROL_ADDRESS, {30'b0, batch_hold(batch), batch_cancel(batch)});
       wrote = 1'b1;
     end
     if (batch_load(batch) !== shadow_load) begin
@@ -1491,10 +1500,85 @@ module kodiak_eca_tb;
     end
   endtask
 
+  // Holds of one and of three batches, written between batches and in mid-batch, then both resets with HOLD set
+  task automatic run_weight_hold();
+    int position;
+    int reset_batch;
+    start_run(20, 5);
+    check_all_registers();
+    clear_after_event = 1'b1;
+    tracking = 1'b1;
+    begin_segment(0, 1'b0);
+    fork
+      feed_segment(0, 1'b0);
+      log_weight_sets();
+    join_none
+
+    // Set HOLD in mid-batch 2, so that batch 3 is the first held
+    wait (in_next >= 2 * BATCH + 200);
+    apb_write(CONTROL_ADDRESS, {30'b0, batch_hold(3), batch_cancel(3)});
+    position = in_next - 2 * BATCH;
+    $display("CONTROL.HOLD = %0d written for batch 3 at sample %0d of batch 2", batch_hold(3), position);
+    check_register(CONTROL_ADDRESS);
+
+    // Clear it late in batch 5, so that batch 6 is the first unheld
+    late_write(5, CONTROL_ADDRESS, {30'b0, batch_hold(6), batch_cancel(6)});
+
+    // Reset the core with HOLD set while the last batch of the first segment is emitted
+    reset_batch = segment_first[1] - 1;
+    wait (out_next >= reset_batch * BATCH + BATCH / 2 && event_batch > reset_batch);
+    pause_tracking();
+    $display("core reset of 16 cycles with CONTROL %0h, at output %0d of batch %0d", shadow_control,
+             out_next - reset_batch * BATCH, reset_batch);
+    reset_core(16, 1, 1'b0);
+    check_register(CONTROL_ADDRESS);
+    tracking = 1'b1;
+    fork
+      feed_segment(1, 1'b0);
+    join_none
+
+    // Reset the register block with HOLD set in mid-batch, which clears HOLD for the next batch
+    reset_batch = segment_first[1] + 1;
+    wait (in_next >= reset_batch * BATCH + 400 && event_batch >= reset_batch);
+    pause_tracking();
+    $display("APB reset of 4 cycles with CONTROL %0h, at sample %0d of batch %0d", shadow_control,
+             in_next - reset_batch * BATCH, reset_batch);
+    apb_busy = 1'b1;
+    reset_apb(4);
+    model_apb_reset();
+    apb_idle_time = -1.0;
+    apb_wait_settled();
+    apb_release();
+    check_all_registers();
+    tracking = 1'b1;
+    wait_segment_done();
+  endtask
+
+  // Log the weight set that each batch is cancelled with, as its status arrives
+  task automatic log_weight_sets();
+    int source = -1;
+    for (int b = 0; b < batch_total; b++) begin
+      if (batch_words[b][36]) source = -1;
+      wait (event_batch > b);
+      if (batch_kept(b)) begin
+        $display("batch %0d: CANCEL %0d, HOLD %0d, held on the weights of batch %0d", b, batch_cancel(b),
+                 batch_hold(b), source);
+      end else if (!batch_cancel(b)) begin
+        $display("batch %0d: CANCEL 0, HOLD %0d, no weights", b, batch_hold(b));
+      end else if (batch_status(b)[0]) begin
+        $display("batch %0d: CANCEL 1, HOLD %0d, zero weights after a pivot failure", b, batch_hold(b));
+      end else begin
+        $display("batch %0d: CANCEL 1, HOLD %0d, its own weights", b, batch_hold(b));
+      end
+      if (!batch_kept(b)) source = b;
+    end
+  endtask
+
   // Entry
   initial begin
     for (int i = 0; i < MAX_SAMPLES; i++) noise_words[i] = '0;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", cases_folder));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", clk_period));
     random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
@@ -1524,6 +1608,7 @@ module kodiak_eca_tb;
       "status_resets": run_status_resets();
       "backpressure": run_backpressure();
       "status_flags": run_status_flags();
+      "weight_hold": run_weight_hold();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
diff --git a/tb/solve_unit_tb.sv b/tb/solve_unit_tb.sv
index 0d05fd8..53ebfc8 100644
--- a/tb/solve_unit_tb.sv
+++ b/tb/solve_unit_tb.sv
@@ -19,6 +19,7 @@ module solve_unit_tb;
   logic load_start = 1'b0;
   logic [31:0] load_diag_load = '0;
   logic load_cancel = 1'b0;
+  logic load_hold = 1'b0;
   logic load_valid = 1'b0;
   logic [47:0] load_sum_re = '0;
   logic [47:0] load_sum_im = '0;
@@ -40,6 +41,7 @@ module solve_unit_tb;
     .load_start         (load_start),
     .load_diag_load     (load_diag_load),
     .load_cancel        (load_cancel),
+    .load_hold          (load_hold),
     .load_valid         (load_valid),
     .load_sum_re        (load_sum_re),
     .load_sum_im        (load_sum_im),
@@ -67,6 +69,8 @@ module solve_unit_tb;
   // Solves in flight, oldest first
   int pending_case [$];
   longint pending_last_beat [$];
+  bit pending_hold [$];
+  bit adapted = 1'b0;
   logic [39:0] received [WEIGHTS];
   bit seen [WEIGHTS];
 
@@ -102,13 +106,15 @@ module solve_unit_tb;
   endtask
 
   // Drive a batch: a start pulse, then the 189 sums with random gaps of up to max_gap cycles
-  task automatic send_case(input int index, input int max_gap);
+  task automatic send_case(input int index, input int max_gap, input bit hold = 1'b0);
     int base = index * CASE_WORDS;
     while (load_ready !== 1'b1) @(negedge clk);
     load_start = 1'b1;
     load_cancel = inputs[base][32];
+    load_hold = hold;
     load_diag_load = inputs[base][31:0];
     pending_case.push_back(index);
+    pending_hold.push_back(hold);
     @(negedge clk);
     load_start = 1'b0;
     for (int a = 0; a < SUMS; a++) begin
@@ -132,6 +138,8 @@ module solve_unit_tb;
   task automatic drop_pending();
     pending_case.delete();
     pending_last_beat.delete();
+    pending_hold.delete();
+    adapted = 1'b0;
     for (int i = 0; i < WEIGHTS; i++) seen[i] = 1'b0;
   endtask
 
@@ -151,11 +159,16 @@ module solve_unit_tb;
   endfunction
 
   // Check each solve against the model
+  // A held batch sends no weight beat and clears its weight flags. Any other batch sets the adapted set when it
+  // delivers its own weights and clears it when they are zero.
   task automatic check_solve();
     int index;
     int base;
     longint latency;
     logic [39:0] status;
+    logic [39:0] expected_status;
+    bit cancel;
+    bit held;
     if (pending_case.size() == 0) begin
       fail("weights_done with no batch loaded");
       return;
@@ -163,9 +176,15 @@ module solve_unit_tb;
     index = pending_case.pop_front();
     latency = cycle - pending_last_beat.pop_front();
     base = index * RESULT_WORDS;
+    cancel = inputs[index * CASE_WORDS][32];
+    held = pending_hold.pop_front() && cancel && adapted;
+    expected_status = held ? results[base] & 40'h1_1F00 : results[base];
+    if (!held) adapted = cancel && !results[base][16] && !results[base][4];
     for (int i = 0; i < WEIGHTS; i++) begin
       logic [39:0] expected = results[base + 1 + i];
-      if (!seen[i]) fail($sformatf("%s: no weight %0d", names[index], i));
+      if (held) begin
+        if (seen[i]) fail($sformatf("%s: weight %0d sent by a held batch", names[index], i));
+      end else if (!seen[i]) fail($sformatf("%s: no weight %0d", names[index], i));
       else if (received[i] !== expected) begin
         fail($sformatf("%s: weight %0d is (%05h, %05h), the model gives (%05h, %05h)", names[index], i,
                        received[i][39:20], received[i][19:0], expected[39:20], expected[19:0]));
@@ -173,8 +192,8 @@ module solve_unit_tb;
       seen[i] = 1'b0;
     end
     status = {23'd0, status_pivot_fail, 3'd0, status_fail_column, 3'd0, status_nonfinite, 3'd0, status_weight_sat};
-    if (status !== results[base]) begin
-      fail($sformatf("%s: %s, the model gives %s", names[index], describe(status), describe(results[base])));
+    if (status !== expected_status) begin
+      fail($sformatf("%s: %s, the model gives %s", names[index], describe(status), describe(expected_status)));
     end
     if (results[base] != 0) flagged++;
     solved++;
@@ -183,7 +202,8 @@ module solve_unit_tb;
     if (!timed) return;
     if (latency > SOLVE_BOUND) fail($sformatf("%s: weights %0d cycles after the last sum", names[index], latency));
     if (latency > longest) longest = int'(latency);
-    $display("case %2d  %-34s %5d cycles  %s", index, names[index], latency, describe(status));
+    $display("case %2d  %-34s %5d cycles  %s%s", index, names[index], latency, describe(status),
+             held ? ", held" : "");
   endtask
 
   always @(posedge clk) begin
@@ -267,6 +287,38 @@ module solve_unit_tb;
     wait_solved(solved + 1);
   endtask
 
+  // First case with the given cancel bit whose model status, masked, has the given value
+  function automatic int find_case(input bit cancel, input logic [39:0] mask, input logic [39:0] value);
+    for (int index = 0; index < case_total; index++) begin
+      if (inputs[index * CASE_WORDS][32] == cancel && (results[index * RESULT_WORDS] & mask) == value) return index;
+    end
+    return -1;
+  endfunction
+
+  // Holds over a non-finite, a saturating and a failing batch, after CANCEL at 0, a zeroed batch and a reset
+  task automatic run_holds();
+    int ordinary = find_case(1'b1, 40'h1_1F11, 40'h0);
+    int nonfinite = find_case(1'b1, 40'h10, 40'h10);
+    int saturating = find_case(1'b1, 40'h1_0011, 40'h1);
+    int failing = find_case(1'b1, 40'h1_1000, 40'h1_1000);
+    int uncancelled = find_case(1'b0, 40'h1_0000, 40'h0);
+    int plan [12] = '{ordinary, nonfinite, saturating, failing, ordinary, uncancelled, ordinary, ordinary, nonfinite,
+                      saturating, ordinary, ordinary};
+    bit holds [12] = '{0, 1, 1, 1, 1, 1, 1, 1, 0, 1, 1, 1};
+    $display("solve: holds");
+    timed = 1'b1;
+    if (ordinary < 0 || nonfinite < 0 || saturating < 0 || failing < 0 || uncancelled < 0) begin
+      fail("no case for every kind of held batch");
+      return;
+    end
+    for (int step = 0; step < 12; step++) begin
+      if (step == 11) pulse_reset();
+      send_case(plan[step], 0, holds[step]);
+      wait_solved(solved + 1);
+    end
+    load_hold = 1'b0;
+  endtask
+
   initial begin
     void'($value$plusargs("cases=%s", folder));
     void'($value$plusargs("seed=%d", seed));
@@ -280,6 +332,7 @@ module solve_unit_tb;
       run_isolated();
       run_back_to_back();
       run_resets();
+      run_holds();
     end
     $display("solve: %0d solves checked, %0d with status flags, longest %0d cycles after the last sum", solved, flagged,
              longest);
diff --git a/tests/cases/generate_cases.py b/tests/cases/generate_cases.py
index 2f17a49..f60c0e5 100644
--- a/tests/cases/generate_cases.py
+++ b/tests/cases/generate_cases.py
@@ -14,7 +14,7 @@ ROOT = Path(__file__).resolve().parents[2]
 sys.path.insert(0, str(ROOT))
 
 from model import fp32  # noqa: E402
-from model.kodiak import BATCH, Canceller, basis, column  # noqa: E402
+from model.kodiak import BATCH, Canceller, basis, column, gram_index  # noqa: E402
 
 COMMAND = 'python3 tests/cases/generate_cases.py'
 HEADER = f'// Generated by {COMMAND}\n'
@@ -23,6 +23,8 @@ FRACTION = 1 << 16
 
 # batch word fields, as the testbench reads them
 FIELD_CANCEL = 32
+FIELD_HOLD = 33
+FIELD_HELD = 34
 FIELD_SEGMENT_START = 36
 FIELD_PRESENT = 40
 FIELD_STATUS = 48
@@ -37,10 +39,11 @@ def round_half_away(value):
 
 
 class Batch:
-    def __init__(self, samples, cancel=1, diag_load=DEFAULT_LOAD, noise=None):
+    def __init__(self, samples, cancel=1, diag_load=DEFAULT_LOAD, noise=None, hold=0):
         self.samples = samples
         self.cancel = cancel
         self.diag_load = diag_load
+        self.hold = hold
         self.noise = noise
         self.result = None
 
@@ -410,6 +413,121 @@ def run_status_flags(rng):
     return [batches]
 
 
+def hold_batch(model, rng):
+    """Direct path, clutter and a Doppler-shifted echo with gains of the batch's own, so that neighbouring batches'
+    weights differ widely."""
+    ref_re, ref_im = noise_reference(rng, 3000)
+    gains = {}
+    for index, low, high in ((column(0, 0), 0.3, 0.9), (column(rng.randint(1, 5), 0), 0.1, 0.3),
+                             (column(rng.randint(0, 5), rng.choice((-1, 1))), 0.05, 0.15)):
+        magnitude = rng.uniform(low, high)
+        angle = rng.uniform(0, 2 * math.pi)
+        gains[index] = (magnitude * math.cos(angle), magnitude * math.sin(angle))
+    s_re, s_im = surveillance_from(model, ref_re, ref_im, gains, 20, rng)
+    return pack(ref_re, ref_im, s_re, s_im)
+
+
+def failing_load(model, samples, used_columns):
+    """A negative diagonal load with which the batch's Cholesky fails at a column not used yet."""
+    diagonal = copy.deepcopy(model).run_batch(samples).sums[gram_index(0, 0)][0]
+    for step in range(60):
+        load = fp32.from_float(-diagonal * (0.6 + step / 150))
+        result = copy.deepcopy(model).run_batch(samples, 1, load)
+        if result.pivot_fail and result.fail_column not in used_columns:
+            return load
+    raise RuntimeError('no pivot failure found at a new column')
+
+
+def hold_outcomes(model, batch):
+    """Outputs of a batch with its own weights and with the set that the apply lane holds from the batch before.
+
+    The held outcome is taken with CANCEL at 1, so that a batch with CANCEL at 0 shows what a hold that won over
+    it would give.
+    """
+    own = copy.deepcopy(model).run_batch(batch.samples, batch.cancel, batch.diag_load)
+    keeper = copy.deepcopy(model)
+    keeper.adapted = True
+    kept = keeper.run_batch(batch.samples, 1, batch.diag_load, 1)
+    return own, kept
+
+
+def rms(outputs):
+    return math.sqrt(sum(re * re + im * im for re, im in outputs) / len(outputs))
+
+
+# CANCEL, HOLD and data of each batch, and whether the model must keep the previous set
+# A core reset follows batch 12 and an APB reset comes in batch 14, which returns CONTROL to 0x1 for batch 15.
+HOLD_PLAN = [
+    (1, 0, 'plain', 0),
+    (1, 1, 'plain', 1),
+    (1, 0, 'plain', 0),
+    (1, 1, 'saturating', 1),
+    (1, 1, 'failing', 1),
+    (1, 1, 'plain', 1),
+    (1, 0, 'plain', 0),
+    (0, 1, 'plain', 0),
+    (1, 1, 'plain', 0),
+    (1, 1, 'plain', 1),
+    (1, 0, 'failing', 0),
+    (1, 1, 'plain', 0),
+    (1, 1, 'plain', 1),
+    (1, 1, 'plain', 0),
+    (1, 1, 'plain', 1),
+    (1, 0, 'plain', 0),
+]
+HOLD_SEGMENT_STARTS = (0, 13)
+
+
+def run_weight_hold(rng):
+    segments = []
+    used_columns = {0}
+    for position, (cancel, hold, data, held) in enumerate(HOLD_PLAN):
+        if position in HOLD_SEGMENT_STARTS:
+            model = Canceller()
+            segments.append([])
+            source = None
+        if data == 'saturating':
+            samples = weight_saturation_batch(rng)
+        else:
+            samples = hold_batch(model, rng)
+        load = DEFAULT_LOAD
+        if data == 'failing':
+            load = failing_load(model, samples, used_columns)
+        batch = Batch(samples, cancel, load, hold=hold)
+        own, kept = hold_outcomes(model, batch)
+        finish(model, batch)
+        result = batch.result
+        segments[-1].append(batch)
+
+        # Held and unheld outputs must differ in most samples, so that the outputs show which set was used
+        assert result.held == held, f'batch {position} held {result.held}, planned {held}'
+        differing = sum(1 for first, second in zip(own.outputs, kept.outputs) if first != second)
+        assert differing > BATCH * 3 // 4, f'batch {position}: only {differing} outputs show the weight set'
+        if not cancel:
+            assert result.outputs == [(s_re, s_im) for _, _, s_re, s_im in samples], f'batch {position} cancels'
+        if data == 'saturating':
+            assert own.weight_sat and not result.weight_sat, f'batch {position} shows no held saturation'
+        if data == 'failing':
+            assert result.pivot_fail, f'batch {position} has no pivot failure'
+            used_columns.add(result.fail_column)
+
+        # name the weight set
+        if held:
+            used = f'weights of batch {source}'
+        elif not cancel:
+            used = 'no weights'
+        elif result.pivot_fail:
+            used = 'zero weights'
+        else:
+            used = 'own weights'
+        if not held:
+            source = position
+        other, other_name = (own, 'its own weights') if held else (kept, 'the held set')
+        print(f'weight_hold batch {position:2d}: CANCEL {cancel} HOLD {hold}, {used}, status {status_word(result):04x},'
+              f' output rms {rms(result.outputs):.1f}, {rms(other.outputs):.1f} with {other_name}', flush=True)
+    return segments
+
+
 RUNS = {
     'workload': run_workload,
     'line_rate': run_line_rate,
@@ -421,11 +539,12 @@ RUNS = {
     'status_resets': run_status_resets,
     'backpressure': run_backpressure,
     'status_flags': run_status_flags,
+    'weight_hold': run_weight_hold,
 }
 
 
 def finish(model, batch):
-    batch.result = model.run_batch(batch.samples, batch.cancel, batch.diag_load)
+    batch.result = model.run_batch(batch.samples, batch.cancel, batch.diag_load, batch.hold)
 
 
 def status_word(result):
@@ -455,7 +574,8 @@ def write_run(name, segments, folder):
                               | (s_im & 0xFFFF) << 48)
             for out_re, out_im in batch.result.outputs:
                 outputs.append((out_re & 0xFFFF) | (out_im & 0xFFFF) << 16)
-            words.append(batch.diag_load | batch.cancel << FIELD_CANCEL | int(position == 0) << FIELD_SEGMENT_START
+            words.append(batch.diag_load | batch.cancel << FIELD_CANCEL | batch.hold << FIELD_HOLD
+                         | batch.result.held << FIELD_HELD | int(position == 0) << FIELD_SEGMENT_START
                          | 1 << FIELD_PRESENT | status_word(batch.result) << FIELD_STATUS)
             if batch.noise is not None:
                 noise.extend((re & 0xFFFF) | (im & 0xFFFF) << 16 for re, im in batch.noise)
