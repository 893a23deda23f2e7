--- a/tb/README.rst
+++ b/tb/README.rst
@@ -29,6 +29,9 @@
      - simulation model of the SRAM macro, below
    * - ``raster_tile_tb.sv``
      - the tile's own testbench, with its runs below
+   * - ``snapshot_reset_tb.sv``
+     - ``apb_bridge`` and ``apb_regs`` alone, with the snapshot words
+       watched across resets, below
 
 Operation
 ---------
@@ -226,6 +229,26 @@
        and across each reset alone and both together at their minimum
        length in mid-traffic. Decode of 0x020 to 0x0FC, the revision probe
        after every reset.
+   * - ``+test=snapshot_reset +seed=8``
+     - A small case, then an unknown record, a malformed record and an
+       empty stripe tile with a counted stall, so that every count is
+       nonzero, and ``EVENTS`` cleared with the block idle. Then six reset
+       patterns (``rst_n`` alone, ``apb_rst_n`` 40 ns before or after it,
+       both together, each inside the other), each started half a ``clk``
+       period after every ``clk`` edge of one round of the status
+       handshake, counted from the rise of its request. The counts,
+       ``STATUS.ACTIVE`` and ``EVENTS`` are read back to back from before
+       the pattern until one snapshot age after the last release. Until
+       the compute side is released and a new snapshot has had two
+       ``apb_clk`` edges to cross, a count must read its last snapshot and
+       never the cleared count, and after its first copy the cleared count.
+       After ``apb_rst_n`` only 0 is right, and ``EVENTS`` stays 0. Before
+       each point of ``rst_n`` alone the counts are made again, and before
+       the other patterns only the two records, so ``STRIPE_COUNT`` and
+       ``BMP_STALLS`` are judged at 0 there.
+     - ``rst_n`` at its minimum length at every phase of the snapshot
+       handshake, alone and with ``apb_rst_n`` (review finding B2). Fails
+       on release 1.4.
 
 The tile's testbench ``raster_tile_tb`` drives one ``raster_tile`` with the
 tile vectors of ``tests/cases/tile`` and follows the tile's reset contract
@@ -929,6 +952,35 @@
   table before anything is judged.
 - Both resets start high and fall at time zero, so that the asynchronous
   resets act before the first clock edge.
+- The run ``snapshot_reset`` finds the rounds of the status handshake with
+  a model of the handshake on the bench's clocks and resets, written from
+  the specification. It writes its resets from a module-scope process,
+  because Verilator applied a reset written inside a class method only at
+  a later ``clk`` edge.
+
+Snapshot unit bench
+-------------------
+
+``snapshot_reset_tb`` holds ``apb_bridge`` and ``apb_regs`` with the two
+reset synchronizers as the top connects them, ``test_mode`` at 0 and the
+APB idle. Random count inputs move every count in almost every cycle. The
+bench watches the 113 snapshot bits at the outputs of ``apb_bridge``. A
+load edge is a ``clk`` edge at which ``status_ack`` rises, and a copy edge
+an ``apb_clk`` edge at which ``status_request`` falls while ``apb_regs`` is
+out of reset. From a load edge until the next copy edge, or until an APB
+reset ends the round, the snapshot bits must not change, during a compute
+reset as well. Each change fails with its time, pattern, clock phase,
+offset, word and both values, and so does a copy edge without a load edge
+since the last copy.
+
+One low phase of ``apb_clk`` is stretched before each point, so that the
+request of the round rises a set time before a ``clk`` edge. Five such
+phases (0.7 to 6.4 ns) each take the six reset patterns of the run
+``snapshot_reset`` at every ``clk`` cycle of the round. The bench prints
+the resets, load and copy edges and the resets in each phase of the
+handshake, and ends with ``BENCH PASS``. ``make snapshot-check`` runs it on
+revision C, and ``make snapshot-check-release-1.4`` on release 1.4, where
+it must fail.
 
 Scan shift and X checks
 -----------------------
--- a/tb/palmira_rast_tb.sv
+++ b/tb/palmira_rast_tb.sv
@@ -274,6 +274,93 @@
 
   real watchdog_ns = 1.0e5;
 
+  // STATUS HANDSHAKE MODEL
+  // The four-phase handshake of the status snapshot as the specification
+  // gives it, on the clocks and resets at the ports. The snapshot run places
+  // its resets in the rounds of this model.
+  logic model_compute_meta     = 1'b0;
+  logic model_compute_released = 1'b0;
+  logic model_apb_meta         = 1'b0;
+  logic model_apb_released     = 1'b0;
+  logic model_request          = 1'b0;
+  logic model_request_meta     = 1'b0;
+  logic model_request_seen     = 1'b0;
+  logic model_ack              = 1'b0;
+  logic model_ack_meta         = 1'b0;
+  logic model_ack_seen         = 1'b0;
+  real  model_request_rose     = 0.0;
+  real  clk_edge_time          = 0.0;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      model_compute_meta     <= 1'b0;
+      model_compute_released <= 1'b0;
+    end else begin
+      model_compute_meta     <= 1'b1;
+      model_compute_released <= model_compute_meta;
+    end
+  end
+
+  always @(posedge apb_clk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      model_apb_meta     <= 1'b0;
+      model_apb_released <= 1'b0;
+    end else begin
+      model_apb_meta     <= 1'b1;
+      model_apb_released <= model_apb_meta;
+    end
+  end
+
+  always @(posedge clk) begin
+    model_request_meta <= model_request;
+    model_request_seen <= model_request_meta;
+  end
+
+  always @(posedge clk or negedge model_compute_released) begin
+    if (!model_compute_released)
+      model_ack <= 1'b0;
+    else if (model_request_seen && !model_ack)
+      model_ack <= 1'b1;
+    else if (!model_request_seen)
+      model_ack <= 1'b0;
+  end
+
+  always @(posedge apb_clk) begin
+    model_ack_meta <= model_ack;
+    model_ack_seen <= model_ack_meta;
+  end
+
+  always @(posedge apb_clk or negedge model_apb_released) begin
+    if (!model_apb_released)
+      model_request <= 1'b0;
+    else if (model_request && model_ack_seen)
+      model_request <= 1'b0;
+    else if (!model_request && !model_ack_seen)
+      model_request <= 1'b1;
+  end
+
+  always @(posedge clk)
+    clk_edge_time = $realtime;
+
+  always @(posedge model_request)
+    model_request_rose = $realtime;
+
+  // SNAPSHOT RUN PATTERN
+  // An armed pattern starts half a clk period after the given clk edge of
+  // the model's next round, counted from the rise of the request.
+  bit  pulse_armed          = 1'b0;
+  int  pulse_offset         = 0;
+  real pulse_compute_at     = 0.0;
+  real pulse_compute_length = 0.0;
+  real pulse_apb_at         = -1.0;    // negative for rst_n alone
+  real pulse_apb_length     = 0.0;
+  real pulse_start          = 0.0;
+  int  pulse_phase          = 0;
+  bit  pulse_beyond         = 1'b0;    // the start lies past the end of its round
+  real pulse_compute_fell   = -1.0;
+  real pulse_compute_rose   = -1.0;
+  real pulse_apb_fell       = -1.0;
+
   // BENCH STEPS
   // The steps are static tasks of a class so that the compiled bench keeps
   // one copy of each instead of inlining it at every call.
@@ -2357,6 +2444,282 @@
       stall_reset_in_traffic(1'b1, 1'b1, "both resets");
     endtask
 
+    // SNAPSHOT ACROSS RESETS
+    // An unknown and a malformed record, optionally followed by an empty
+    // stripe tile.
+    static task automatic make_count_case(input bit stripe);
+      begin_inline_case("counts");
+      add_operation(OpRecord, 12'h0, {4'hf, 60'h0});
+      inline_unknown++;
+      add_operation(OpRecord, 12'h0, trap_bottom_record(16'h0400, 16'h0, 16'h0));
+      inline_malformed++;
+      if (stripe)
+        add_stripe_end();
+      end_inline_case();
+    endtask
+
+    // Counts that stand still, with the block idle in the copies and no
+    // event left
+    static task automatic fill_counts(input bit stripe, input int stalls, input string where);
+      wait_ready(where);
+      enable_and_check();
+      ready_run = stalls;
+      make_count_case(stripe);
+      play_inline_case();
+      poll_register(AddrStatus, StatusActive, 32'h0, $sformatf("STATUS %s", where), 30000.0);
+      reg_write(AddrEvents, 32'h7);
+    endtask
+
+    // Reset patterns
+    static function automatic string pattern_name(input int pattern);
+      case (pattern)
+        0:       return "rst_n alone";
+        1:       return "apb_rst_n 40 ns before rst_n";
+        2:       return "rst_n 40 ns before apb_rst_n";
+        3:       return "both together";
+        4:       return "rst_n inside apb_rst_n";
+        default: return "apb_rst_n inside rst_n";
+      endcase
+    endfunction
+
+    // Starts and lengths in ns from the start of the pattern; a negative
+    // start leaves apb_rst_n alone.
+    static task automatic pattern_timing(input int pattern, output real compute_at, output real compute_length,
+                                         output real apb_at, output real apb_length);
+      compute_length = ResetLength;
+      apb_length     = ResetLength;
+      case (pattern)
+        0: begin
+          compute_at = 0.0;
+          apb_at     = -1.0;
+        end
+        1: begin
+          compute_at = 40.0;
+          apb_at     = 0.0;
+        end
+        2: begin
+          compute_at = 0.0;
+          apb_at     = 40.0;
+        end
+        3: begin
+          compute_at = 0.0;
+          apb_at     = 0.0;
+        end
+        4: begin
+          compute_at = 20.0;
+          apb_at     = 0.0;
+          apb_length = ResetLength + 40.0;
+        end
+        default: begin
+          compute_at     = 0.0;
+          compute_length = ResetLength + 40.0;
+          apb_at         = 20.0;
+        end
+      endcase
+    endtask
+
+    static function automatic string fall_distance(input real moment, input real fallen);
+      if (fallen < 0.0)
+        return "before rst_n fell";
+      return $sformatf("%0.1f ns after rst_n fell", moment - fallen);
+    endfunction
+
+    // 0 request in the clk synchronizer, 1 acknowledge in the apb_clk
+    // synchronizer, 2 request falling, 3 acknowledge falling
+    static function automatic int model_phase();
+      if (model_request === 1'b1)
+        return (model_ack === 1'b1) ? 1 : 0;
+      return (model_ack === 1'b1) ? 2 : 3;
+    endfunction
+
+    // One pattern at one offset, with reads back to back from before the
+    // pattern until one snapshot age after the last release. A count reads
+    // its last snapshot until the compute side is released and a new
+    // snapshot has had two apb_clk edges to cross, and the cleared count
+    // after its first copy. After apb_rst_n only 0 is right.
+    static task automatic snapshot_point(input int pattern, input int offset, output bit failed, output int phase,
+                                         output bit beyond);
+      logic [11:0] addresses [6];
+      logic [31:0] masks [6];
+      string       registers [6];
+      logic [31:0] kept [6];
+      string       name;
+      real         compute_at;
+      real         compute_length;
+      real         apb_at;
+      real         apb_length;
+      real         span;
+      bit          refreshed;
+      int          wrong;
+      int          index;
+      logic [31:0] data;
+      bit          error;
+      int          waits;
+      bit          aborted;
+      logic [31:0] value;
+      logic [31:0] expected;
+      bit          either;
+      string       reason;
+      string       response;
+      string       alternative;
+      real         setup_end;
+      bit          held;
+      bit          settled;
+
+      name = pattern_name(pattern);
+      pattern_timing(pattern, compute_at, compute_length, apb_at, apb_length);
+      addresses = '{AddrRecordCount, AddrStripeCount, AddrErrorCount, AddrBmpStalls, AddrStatus, AddrEvents};
+      masks     = '{32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff, StatusActive, 32'hffff_ffff};
+      registers = '{"RECORD_COUNT", "STRIPE_COUNT", "ERROR_COUNT", "BMP_STALLS", "STATUS.ACTIVE", "EVENTS"};
+      kept[0] = accepted_records;
+      kept[1] = drained_tiles;
+      kept[2] = {16'h0, saturate(expected_malformed), saturate(expected_unknown)};
+      kept[3] = stall_count;
+      kept[4] = 32'h0;
+      kept[5] = 32'h0;
+
+      // Pattern and reads
+      pulse_offset         = offset;
+      pulse_compute_at     = compute_at;
+      pulse_compute_length = compute_length;
+      pulse_apb_at         = apb_at;
+      pulse_apb_length     = apb_length;
+      pulse_compute_fell   = -1.0;
+      pulse_compute_rose   = -1.0;
+      pulse_apb_fell       = -1.0;
+      pulse_armed          = 1'b1;
+      span = ((compute_at + compute_length > apb_at + apb_length) ? compute_at + compute_length : apb_at + apb_length)
+             + 2.0 * clk_period + stall_age() + 2.0 * ApbPeriod;
+      refreshed = 1'b0;
+      wrong     = 0;
+      index     = 0;
+      while (pulse_armed || $realtime < pulse_start + span) begin
+        if (apb_rst_n !== 1'b1 || apb_clk !== 1'b0) begin
+          wait (apb_rst_n === 1'b1);
+          @(negedge apb_clk);
+        end
+        apb_transfer(1'b0, addresses[index], 32'h0, 1'b1, data, error, waits, aborted);
+        if (!aborted) begin
+          setup_end = setup_end_time;
+          value     = data & masks[index];
+          held      = pulse_compute_fell < 0.0 || pulse_compute_rose < 0.0
+                      || setup_end <= pulse_compute_rose + 2.0 * clk_period + 2.0 * ApbPeriod;
+          settled   = pulse_compute_rose >= 0.0 && setup_end > pulse_compute_rose + 2.0 * clk_period + stall_age();
+          either    = 1'b0;
+
+          // Expected value
+          if (index == 5) begin
+            expected = 32'h0;
+            reason   = "no event";
+          end else if (pulse_apb_fell >= 0.0 && pulse_apb_fell < setup_end) begin
+            expected = 32'h0;
+            reason   = "reset value or cleared count after apb_rst_n";
+          end else if (pulse_compute_fell < 0.0) begin
+            expected = kept[index];
+            reason   = "the copy before the reset";
+          end else if (held) begin
+            expected = kept[index];
+            reason   = "the last snapshot before the reset";
+          end else if (settled) begin
+            expected = 32'h0;
+            reason   = "the cleared count, one snapshot age after the release";
+          end else if (refreshed) begin
+            expected = 32'h0;
+            reason   = "the cleared count, as an earlier read gave";
+          end else begin
+            expected = kept[index];
+            either   = 1'b1;
+            reason   = "the last snapshot before the reset or the cleared count";
+          end
+
+          response = "";
+          if (error)
+            response = " with pslverr";
+          alternative = "";
+          if (either)
+            alternative = " or 0";
+          if (error || (value !== expected && !(either && value === 32'h0))) begin
+            wrong++;
+            if (wrong == 1)
+              bench_fail($sformatf("%s, offset %0d: %s reads 0x%h%s, expected 0x%h%s (%s), setup phase ended %s",
+                                   name, offset, registers[index], value, response, expected, alternative,
+                                   reason, fall_distance(setup_end, pulse_compute_fell)));
+          end
+          if (index < 5 && value === 32'h0 && kept[index] !== 32'h0 && pulse_compute_fell >= 0.0)
+            refreshed = 1'b1;
+        end
+        index = (index + 1) % 6;
+      end
+
+      phase  = pulse_phase;
+      beyond = pulse_beyond;
+      if (wrong > 1)
+        note($sformatf("%s, offset %0d: %0d wrong reads in all", name, offset, wrong));
+      if (!refreshed && apb_at < 0.0)
+        bench_fail($sformatf("%s, offset %0d: no read gave the cleared counts after the release", name, offset));
+      failed = wrong != 0;
+    endtask
+
+    // Before each point of rst_n alone every count is made nonzero. Where
+    // apb_rst_n falls too, it clears the copies within 40 ns, so only the
+    // two records are sent again, and STRIPE_COUNT and BMP_STALLS stay at
+    // their cleared 0, which the reads account for.
+    static task automatic run_snapshot_reset();
+      int    offsets;
+      bit    failed;
+      int    phase;
+      bit    beyond;
+      int    phase_starts [4];
+      string failing;
+      int    points;
+
+      // Counts to keep
+      power_up();
+      enable_and_check();
+      ready_mode  = ReadyCounted;
+      ready_level = 1'b1;
+      ready_run   = 0;
+      make_small_case(5);
+      play_inline_case();
+      fill_counts(1'b1, 3, "before the sweep");
+      note($sformatf("counts before the sweep: RECORD_COUNT %0d, STRIPE_COUNT %0d, ERROR_COUNT 0x%h, BMP_STALLS %0d",
+                     accepted_records, drained_tiles, {saturate(expected_malformed), saturate(expected_unknown)},
+                     stall_count));
+
+      // Every clk cycle of one handshake round, for each pattern
+      points = 0;
+      for (int pattern = 0; pattern < 6; pattern++) begin
+        failing = "";
+        foreach (phase_starts[i])
+          phase_starts[i] = 0;
+        beyond  = 1'b0;
+        offsets = 0;
+        while (!beyond) begin
+          if (points != 0)
+            fill_counts(pattern == 0, 1 + (points % 7), "before the next point");
+          snapshot_point(pattern, offsets, failed, phase, beyond);
+          phase_starts[phase]++;
+          if (failed)
+            failing = {failing, $sformatf(" %0d", offsets)};
+          offsets++;
+          points++;
+          if (abort_run)
+            return;
+          if (offsets * clk_period > stall_age()) begin
+            bench_fail($sformatf("%s: the handshake round outlasts %0d clk cycles", pattern_name(pattern), offsets));
+            break;
+          end
+        end
+        if (failing == "")
+          failing = " none";
+        note($sformatf("%s: %0d offsets; starts with the request in the clk synchronizer %0d, the acknowledge in the apb_clk synchronizer %0d, the request falling %0d, the acknowledge falling %0d; wrong reads at offsets%s",
+                       pattern_name(pattern), offsets, phase_starts[0], phase_starts[1], phase_starts[2], phase_starts[3], failing));
+        foreach (phase_starts[i])
+          if (phase_starts[i] == 0)
+            bench_fail($sformatf("%s: no start in phase %0d of the handshake", pattern_name(pattern), i));
+      end
+    endtask
+
   endclass
 
   // INPUT COPIES
@@ -2589,6 +2952,43 @@
     sender_active = 1'b0;
   end
 
+  // SNAPSHOT RUN RESETS
+  // The resets are written here at module scope, because Verilator applied
+  // a reset written inside a class method only at a later clk edge, which
+  // would move every start of the pattern.
+  always begin
+    real round_start;
+    wait (pulse_armed);
+    @(posedge model_request);
+    round_start = $realtime;
+    #(clk_edge_time + (pulse_offset + 1.5) * clk_period - $realtime);
+    pulse_start  = $realtime;
+    pulse_phase  = bench::model_phase();
+    pulse_beyond = model_request_rose > round_start;
+    fork
+      begin
+        #(pulse_compute_at);
+        bench::keep_off_edges();
+        rst_n_drive        = 1'b0;
+        pulse_compute_fell = $realtime;
+        #(pulse_compute_length);
+        bench::keep_off_edges();
+        rst_n_drive        = 1'b1;
+        pulse_compute_rose = $realtime;
+      end
+      if (pulse_apb_at >= 0.0) begin
+        #(pulse_apb_at);
+        bench::keep_off_edges();
+        apb_rst_n_drive = 1'b0;
+        pulse_apb_fell  = $realtime;
+        #(pulse_apb_length);
+        bench::keep_off_edges();
+        apb_rst_n_drive = 1'b1;
+      end
+    join
+    pulse_armed = 1'b0;
+  end
+
   // VERDICT AND WATCHDOG
   initial begin
     wait (abort_run);
@@ -2633,6 +3033,7 @@
       "table_hazards": watchdog_ns = 1.2e6;
       "reset_sweep":   watchdog_ns = 1.2e6;
       "bmp_stalls":    watchdog_ns = 1.0e6;
+      "snapshot_reset": watchdog_ns = 2.0e6;
       default:         watchdog_ns = 1.0e5;
     endcase
     if ($value$plusargs("watchdog_us=%f", watchdog_us))
@@ -2650,6 +3051,7 @@
       "table_hazards": bench::run_table_hazards();
       "reset_sweep":   bench::run_reset_sweep();
       "bmp_stalls":    bench::run_bmp_stalls();
+      "snapshot_reset": bench::run_snapshot_reset();
       default:         bench::bench_fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (20) @(negedge clk);
--- a/tb/snapshot_reset_tb.sv
+++ b/tb/snapshot_reset_tb.sv
@@ -0,0 +1,466 @@
+`timescale 1ns/1ps
+
+module snapshot_reset_tb;
+
+  localparam real ClkPeriod   = 7.142;
+  localparam real ApbPeriod   = 20.0;
+  localparam real ApbPhase    = 3.3;    // first apb_clk edge, off the clk grid
+  localparam real ResetLength = 80.0;   // minimum low time of either reset
+  localparam real SampleDelay = 0.01;
+  localparam real EdgeMargin  = 0.05;
+  localparam int  Phases      = 5;      // clk phases at the rise of the request
+  localparam int  MaxReports  = 20;
+
+  // CLOCKS AND RESETS
+  logic clk       = 1'b0;
+  logic apb_clk   = 1'b0;
+  logic rst_n     = 1'b1;
+  logic apb_rst_n = 1'b1;
+
+  initial forever #(ClkPeriod / 2.0) clk = ~clk;
+
+  // A stretch lengthens the next low phase of apb_clk once, which moves the
+  // phase between the clocks.
+  real apb_stretch = 0.0;
+
+  initial begin
+    #(ApbPhase);
+    forever begin
+      apb_clk = 1'b1;
+      #(ApbPeriod / 2.0);
+      apb_clk = 1'b0;
+      #(ApbPeriod / 2.0 + apb_stretch);
+      apb_stretch = 0.0;
+    end
+  end
+
+  logic compute_rst_n;
+  logic apb_reset_n;
+
+  reset_sync u_compute_reset (
+    .clk         (clk),
+    .async_rst_n (rst_n),
+    .test_mode   (1'b0),
+    .sync_rst_n  (compute_rst_n)
+  );
+
+  reset_sync u_apb_reset (
+    .clk         (apb_clk),
+    .async_rst_n (apb_rst_n),
+    .test_mode   (1'b0),
+    .sync_rst_n  (apb_reset_n)
+  );
+
+  // CROSSING
+  logic        ctrl_enable;
+  logic        table_request;
+  logic        table_command_write;
+  logic [5:0]  table_command_index;
+  logic [7:0]  table_command_data;
+  logic        status_request;
+  logic        table_ack;
+  logic [7:0]  table_response;
+  logic        compute_ready;
+  logic        status_ack;
+  logic        status_active;
+  logic [31:0] status_record_count;
+  logic [31:0] status_stripe_count;
+  logic [7:0]  status_unknown_count;
+  logic [7:0]  status_malformed_count;
+  logic [31:0] status_bmp_stalls;
+
+  // COMPUTE SIDE INPUTS
+  logic record_accepted  = 1'b0;
+  logic stripe_drained   = 1'b0;
+  logic unknown_record   = 1'b0;
+  logic malformed_record = 1'b0;
+  logic queue_empty      = 1'b1;
+  logic decoder_idle     = 1'b1;
+  logic feeder_idle      = 1'b1;
+  logic drain_idle       = 1'b1;
+  logic bmp_valid        = 1'b0;
+  logic bmp_ready        = 1'b1;
+  logic accept_enable;
+  logic table_valid;
+  logic table_write;
+  logic [5:0] table_index;
+  logic [7:0] table_data;
+
+  // APB, idle
+  logic [31:0] apb_prdata;
+  logic        apb_pready;
+  logic        apb_pslverr;
+  logic        apb_irq;
+
+  apb_bridge u_bridge (
+    .clk                    (clk),
+    .rst_n                  (compute_rst_n),
+    .ctrl_enable            (ctrl_enable),
+    .table_request          (table_request),
+    .table_command_write    (table_command_write),
+    .table_command_index    (table_command_index),
+    .table_command_data     (table_command_data),
+    .status_request         (status_request),
+    .table_ack              (table_ack),
+    .table_response         (table_response),
+    .compute_ready          (compute_ready),
+    .status_ack             (status_ack),
+    .status_active          (status_active),
+    .status_record_count    (status_record_count),
+    .status_stripe_count    (status_stripe_count),
+    .status_unknown_count   (status_unknown_count),
+    .status_malformed_count (status_malformed_count),
+    .status_bmp_stalls      (status_bmp_stalls),
+    .clear_done             (1'b1),
+    .accept_enable          (accept_enable),
+    .record_accepted        (record_accepted),
+    .stripe_drained         (stripe_drained),
+    .unknown_record         (unknown_record),
+    .malformed_record       (malformed_record),
+    .queue_empty            (queue_empty),
+    .decoder_idle           (decoder_idle),
+    .feeder_idle            (feeder_idle),
+    .drain_idle             (drain_idle),
+    .bmp_valid              (bmp_valid),
+    .bmp_ready              (bmp_ready),
+    .table_valid            (table_valid),
+    .table_write            (table_write),
+    .table_index            (table_index),
+    .table_data             (table_data),
+    .table_taken            (1'b0),
+    .table_result_valid     (1'b0),
+    .table_result_data      (8'h00)
+  );
+
+  apb_regs u_regs (
+    .apb_clk                (apb_clk),
+    .rst_n                  (apb_reset_n),
+    .apb_psel               (1'b0),
+    .apb_penable            (1'b0),
+    .apb_pwrite             (1'b0),
+    .apb_paddr              (12'h000),
+    .apb_pwdata             (32'h0),
+    .apb_prdata             (apb_prdata),
+    .apb_pready             (apb_pready),
+    .apb_pslverr            (apb_pslverr),
+    .apb_irq                (apb_irq),
+    .ctrl_enable            (ctrl_enable),
+    .table_request          (table_request),
+    .table_command_write    (table_command_write),
+    .table_command_index    (table_command_index),
+    .table_command_data     (table_command_data),
+    .status_request         (status_request),
+    .table_ack              (table_ack),
+    .table_response         (table_response),
+    .compute_ready          (compute_ready),
+    .status_ack             (status_ack),
+    .status_active          (status_active),
+    .status_record_count    (status_record_count),
+    .status_stripe_count    (status_stripe_count),
+    .status_unknown_count   (status_unknown_count),
+    .status_malformed_count (status_malformed_count),
+    .status_bmp_stalls      (status_bmp_stalls)
+  );
+
+  // COUNT TRAFFIC
+  // The counts move in almost every cycle, so a snapshot loaded again a
+  // cycle later differs from the one before.
+  always @(negedge clk) begin
+    record_accepted  <= $urandom_range(0, 99) < 40;
+    stripe_drained   <= $urandom_range(0, 99) < 10;
+    unknown_record   <= $urandom_range(0, 99) < 15;
+    malformed_record <= $urandom_range(0, 99) < 15;
+    queue_empty      <= $urandom_range(0, 99) < 50;
+    decoder_idle     <= $urandom_range(0, 99) < 70;
+    feeder_idle      <= $urandom_range(0, 99) < 70;
+    drain_idle       <= $urandom_range(0, 99) < 70;
+    bmp_valid        <= $urandom_range(0, 99) < 60;
+    bmp_ready        <= $urandom_range(0, 99) < 50;
+  end
+
+  // SWEEP STATE
+  string pattern_name  = "power-up";
+  int    phase_bin     = 0;
+  int    offset        = 0;
+  int    failures      = 0;
+  int    load_edges    = 0;
+  int    copy_edges    = 0;
+  int    apb_ends      = 0;
+  int    resets        = 0;
+  int    phase_falls [4] = '{0, 0, 0, 0};
+
+  // SNAPSHOT WATCH
+  // A load edge is the clk edge at which status_ack rises, a copy edge the
+  // apb_clk edge at which status_request falls with apb_regs out of reset.
+  // From a load edge to the next copy edge, or to an APB reset that ends the
+  // round, the 113 snapshot bits must stand still. Both watchers sample
+  // shortly after their own edges, so that two edges close together are
+  // still seen in their order.
+  logic [112:0] words;
+  logic [112:0] last_words = '0;
+  logic         last_ack     = 1'b0;
+  logic         last_request = 1'b0;
+  bit           round_open   = 1'b0;
+  real          load_time    = 0.0;
+
+  assign words = {status_active, status_record_count, status_stripe_count, status_unknown_count,
+                  status_malformed_count, status_bmp_stalls};
+
+  function automatic string word_name(input int index);
+    case (index)
+      0:       return "RECORD_COUNT";
+      1:       return "STRIPE_COUNT";
+      2:       return "unknown count";
+      3:       return "malformed count";
+      4:       return "BMP_STALLS";
+      default: return "STATUS.ACTIVE";
+    endcase
+  endfunction
+
+  function automatic logic [31:0] word_value(input logic [112:0] snapshot, input int index);
+    case (index)
+      0:       return snapshot[111:80];
+      1:       return snapshot[79:48];
+      2:       return {24'h0, snapshot[47:40]};
+      3:       return {24'h0, snapshot[39:32]};
+      4:       return snapshot[31:0];
+      default: return {31'h0, snapshot[112]};
+    endcase
+  endfunction
+
+  task automatic report_change(input logic [112:0] old_words, input logic [112:0] new_words);
+    for (int index = 0; index < 6; index++)
+      if (word_value(old_words, index) !== word_value(new_words, index)) begin
+        failures++;
+        if (failures <= MaxReports)
+          $display("BENCH FAIL [%0.3f ns]: %s, clock phase %0d, offset %0d: %s changed from 0x%h to 0x%h %0.3f ns after the load edge, before the copy (rst_n %b, apb_rst_n %b)",
+                   $realtime, pattern_name, phase_bin, offset, word_name(index), word_value(old_words, index),
+                   word_value(new_words, index), $realtime - load_time, rst_n, apb_rst_n);
+      end
+  endtask
+
+  always begin
+    @(posedge clk);
+    #(SampleDelay);
+    if (status_ack === 1'b1 && last_ack !== 1'b1) begin
+      round_open = 1'b1;
+      load_time  = $realtime - SampleDelay;
+      load_edges++;
+    end else if (words !== last_words && round_open)
+      report_change(last_words, words);
+    last_words = words;
+    last_ack   = status_ack;
+  end
+
+  always begin
+    @(posedge apb_clk);
+    #(SampleDelay);
+    if (last_request === 1'b1 && status_request === 1'b0 && apb_reset_n === 1'b1) begin
+      if (!round_open) begin
+        failures++;
+        if (failures <= MaxReports)
+          $display("BENCH FAIL [%0.3f ns]: %s, clock phase %0d, offset %0d: copy edge without a load edge since the last copy",
+                   $realtime, pattern_name, phase_bin, offset);
+      end
+      round_open = 1'b0;
+      copy_edges++;
+    end
+    last_request = status_request;
+  end
+
+  always @(negedge apb_reset_n) begin
+    if (round_open)
+      apb_ends++;
+    round_open = 1'b0;
+  end
+
+  // ROUND TIMING
+  real clk_edge_time = 0.0;
+  real request_rose  = 0.0;
+
+  always @(posedge clk)
+    clk_edge_time = $realtime;
+
+  always @(posedge status_request)
+    request_rose = $realtime;
+
+  // RESET PATTERNS
+  function automatic string pattern_label(input int pattern);
+    case (pattern)
+      0:       return "rst_n alone";
+      1:       return "apb_rst_n 40 ns before rst_n";
+      2:       return "rst_n 40 ns before apb_rst_n";
+      3:       return "both together";
+      4:       return "rst_n inside apb_rst_n";
+      default: return "apb_rst_n inside rst_n";
+    endcase
+  endfunction
+
+  // Starts and lengths in ns from the start of the pattern; a negative
+  // start leaves apb_rst_n alone.
+  task automatic pattern_timing(input int pattern, output real compute_at, output real compute_length,
+                                output real apb_at, output real apb_length);
+    compute_length = ResetLength;
+    apb_length     = ResetLength;
+    case (pattern)
+      0: begin
+        compute_at = 0.0;
+        apb_at     = -1.0;
+      end
+      1: begin
+        compute_at = 40.0;
+        apb_at     = 0.0;
+      end
+      2: begin
+        compute_at = 0.0;
+        apb_at     = 40.0;
+      end
+      3: begin
+        compute_at = 0.0;
+        apb_at     = 0.0;
+      end
+      4: begin
+        compute_at = 20.0;
+        apb_at     = 0.0;
+        apb_length = ResetLength + 40.0;
+      end
+      default: begin
+        compute_at     = 0.0;
+        compute_length = ResetLength + 40.0;
+        apb_at         = 20.0;
+      end
+    endcase
+  endtask
+
+  // A reset edge is moved off both clocks' edges, so that no flop races it.
+  function automatic bit near_edge(input real moment, input real first, input real half);
+    real phase;
+    real distance;
+    phase    = moment - first;
+    distance = phase - half * $floor(phase / half);
+    return distance < EdgeMargin || distance > half - EdgeMargin;
+  endfunction
+
+  task automatic keep_off_edges();
+    while (near_edge($realtime, ClkPeriod / 2.0, ClkPeriod / 2.0) || near_edge($realtime, ApbPhase, ApbPeriod / 2.0))
+      #0.1;
+  endtask
+
+  task automatic pulse(input bit compute, input real at, input real length);
+    #(at);
+    keep_off_edges();
+    if (compute)
+      rst_n = 1'b0;
+    else
+      apb_rst_n = 1'b0;
+    #(length);
+    keep_off_edges();
+    if (compute)
+      rst_n = 1'b1;
+    else
+      apb_rst_n = 1'b1;
+  endtask
+
+  // The clk phase of a round is the time from the rise of the request to
+  // the next clk edge. Each phase is an odd number of ps, so that no edges
+  // of the two clocks meet.
+  function automatic real target_phase(input int bin);
+    return (2.0 * $floor((bin + 0.5) * ClkPeriod / Phases * 500.0) + 1.0) / 1000.0;
+  endfunction
+
+  // The request rises at the third apb_clk edge after the acknowledge
+  // falls. The low phase before the second of these edges is stretched, so
+  // that the round starts at the phase of the bin and every point of a
+  // sweep meets the same round.
+  task automatic place_round(input int bin, output real round_start, output real first_edge);
+    real rise;
+    real phase;
+    real stretch;
+
+    @(negedge status_ack);
+    @(posedge apb_clk);
+    rise    = $realtime + 2.0 * ApbPeriod;
+    phase   = clk_edge_time + ClkPeriod * $ceil((rise - clk_edge_time) / ClkPeriod) - rise;
+    stretch = phase - target_phase(bin);
+    if (stretch < 0.0)
+      stretch += ClkPeriod;
+    apb_stretch = $floor(stretch * 1000.0 + 0.5) / 1000.0;
+
+    @(posedge status_request);
+    round_start = $realtime;
+    first_edge  = clk_edge_time + ClkPeriod;
+    if (first_edge - round_start > target_phase(bin) + 0.002 || first_edge - round_start < target_phase(bin) - 0.002) begin
+      failures++;
+      $display("BENCH FAIL [%0.3f ns]: %s, clock phase %0d, offset %0d: the round starts %0.3f ns before a clk edge, not %0.3f ns",
+               $realtime, pattern_name, bin, offset, first_edge - round_start, target_phase(bin));
+    end
+  endtask
+
+  // One pattern, starting half a clk period after the given clk edge of the
+  // round, counted from the rise of the request. The handshake first runs
+  // from both domains out of reset.
+  task automatic run_point(input int pattern, output bit beyond);
+    real compute_at;
+    real compute_length;
+    real apb_at;
+    real apb_length;
+    real round_start;
+    real first_edge;
+
+    pattern_timing(pattern, compute_at, compute_length, apb_at, apb_length);
+    repeat (16) @(posedge apb_clk);
+    place_round(phase_bin, round_start, first_edge);
+
+    #(first_edge + (offset + 0.5) * ClkPeriod - $realtime);
+    beyond = request_rose > round_start;
+    phase_falls[status_request === 1'b1 ? (status_ack === 1'b1 ? 1 : 0) : (status_ack === 1'b1 ? 2 : 3)]++;
+    resets++;
+    fork
+      pulse(1'b1, compute_at, compute_length);
+      if (apb_at >= 0.0)
+        pulse(1'b0, apb_at, apb_length);
+    join
+  endtask
+
+  // SWEEP
+  initial begin
+    bit beyond;
+
+    rst_n     = 1'b0;
+    apb_rst_n = 1'b0;
+    #(ResetLength + 1.0);
+    rst_n     = 1'b1;
+    apb_rst_n = 1'b1;
+
+    for (phase_bin = 0; phase_bin < Phases; phase_bin++)
+      for (int pattern = 0; pattern < 6; pattern++) begin
+        pattern_name = pattern_label(pattern);
+        beyond       = 1'b0;
+        for (offset = 0; !beyond; offset++)
+          run_point(pattern, beyond);
+      end
+    repeat (16) @(posedge apb_clk);
+
+    $display("snapshot_reset_tb: %0d resets, %0d load edges, %0d copy edges, %0d rounds ended by apb_rst_n",
+             resets, load_edges, copy_edges, apb_ends);
+    $display("snapshot_reset_tb: resets with the request in the clk synchronizer %0d, the acknowledge in the apb_clk synchronizer %0d, the request falling %0d, the acknowledge falling %0d",
+             phase_falls[0], phase_falls[1], phase_falls[2], phase_falls[3]);
+    foreach (phase_falls[i])
+      if (phase_falls[i] == 0) begin
+        failures++;
+        $display("BENCH FAIL [%0.3f ns]: no reset in phase %0d of the handshake", $realtime, i);
+      end
+    if (failures == 0)
+      $display("BENCH PASS");
+    else
+      $fatal(1, "BENCH FAIL: %0d changes of the snapshot between a load edge and its copy", failures);
+    $finish;
+  end
+
+  // WATCHDOG
+  initial begin
+    #(5.0e6);
+    $fatal(1, "BENCH FAIL: watchdog, still running after 5 ms");
+  end
+
+endmodule
