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
