diff -ru a/tb/scdma_demod_tb.sv b/tb/scdma_demod_tb.sv
--- a/tb/scdma_demod_tb.sv
+++ b/tb/scdma_demod_tb.sv
@@ -37,7 +37,17 @@
   localparam logic [7:0] TEST_CLOCK_READ = 8'd9;
 
   localparam logic [23:0] NO_DEADLINE = 24'hFFFFFF;
+  localparam logic [6:0] ID = 7'h00;
   localparam logic [6:0] CONTROL = 7'h01;
+  localparam logic [6:0] STATUS = 7'h02;
+  localparam logic [6:0] HOP_SEED = 7'h04;
+  localparam logic [6:0] COMMIT = 7'h05;
+  localparam logic [6:0] ACCESS_CONTROL = 7'h07;
+  localparam logic [6:0] ACCESS_DATA0 = 7'h08;
+
+  localparam logic [15:0] ACCESS_BUSY = 16'h0002;
+  localparam logic [15:0] ACCESS_ERROR = 16'h0008;
+  localparam logic [15:0] OVERFLOW = 16'h0040;
 
   logic        core_clk;
   logic        rst_n;
@@ -91,6 +101,7 @@
   bit figures_run = 0;
   bit level_run = 0;
   bit loaded = 0;
+  bit directed = 0;
   bit trace = 0;
   int max_reports = 12;
 
@@ -111,6 +122,11 @@
   bit hold_known = 0;
   bit reset_held = 0;
   logic [15:0] held_data = '0;
+  bit core_hold = 0;
+  int core_ticks = 0;
+  int adc_ticks = 0;
+  bit command_hold = 0;
+  bit command_held = 0;
 
   // interval timing
   int next_capture = 0;
@@ -229,45 +245,51 @@
     if (!$value$plusargs("reports=%d", max_reports)) begin
       max_reports = 12;
     end
-    folder = {"tests/cases/", test_name, "/"};
-    $readmemh({folder, "meta.hex"}, meta);
-    $readmemh({folder, "samples.hex"}, samples);
-    $readmemh({folder, "operations.hex"}, operations);
-    $readmemh({folder, "words.hex"}, words);
-    $readmemh({folder, "intervals.hex"}, intervals);
-
-    test_mode = meta[0][1:0];
-    figures_run = meta[0][4];
-    level_run = meta[0][5];
-    sample_count = meta[1];
-    operation_count = meta[2];
-    word_count = meta[3];
-    interval_count = meta[4];
-    watchdog_us = meta[5];
-    stored_first = meta[6];
-    stored_end = meta[7];
-    if (stored_end - stored_first > MAX_SAMPLES || operation_count > MAX_OPERATIONS || word_count > MAX_WORDS ||
-        interval_count > MAX_INTERVALS || watchdog_us == 0) begin
-      $display("case %s does not fit the bench", test_name);
-      $display("BENCH FAIL");
-      $finish;
-    end
+    // the capture overflow tests drive their own stimulus and read no case
+    directed = test_name == "overflow" || test_name.substr(0, 8) == "overflow_";
+    if (directed) begin
+      $display("capture overflow tests: %s", test_name);
+    end else begin
+      folder = {"tests/cases/", test_name, "/"};
+      $readmemh({folder, "meta.hex"}, meta);
+      $readmemh({folder, "samples.hex"}, samples);
+      $readmemh({folder, "operations.hex"}, operations);
+      $readmemh({folder, "words.hex"}, words);
+      $readmemh({folder, "intervals.hex"}, intervals);
+
+      test_mode = meta[0][1:0];
+      figures_run = meta[0][4];
+      level_run = meta[0][5];
+      sample_count = meta[1];
+      operation_count = meta[2];
+      word_count = meta[3];
+      interval_count = meta[4];
+      watchdog_us = meta[5];
+      stored_first = meta[6];
+      stored_end = meta[7];
+      if (stored_end - stored_first > MAX_SAMPLES || operation_count > MAX_OPERATIONS || word_count > MAX_WORDS ||
+          interval_count > MAX_INTERVALS || watchdog_us == 0) begin
+        $display("case %s does not fit the bench", test_name);
+        $display("BENCH FAIL");
+        $finish;
+      end
 
-    for (int s = 0; s < MAX_INTERVALS; s++) begin
-      expected_words[s] = 0;
-      delivered_words[s] = 0;
-      capture_time[s] = 0;
-      first_time[s] = 0;
-      last_time[s] = 0;
-    end
-    if (!level_run) begin
-      for (int index = 0; index < word_count; index++) begin
-        expected_words[int'(words[index][31:16])]++;
+      for (int s = 0; s < MAX_INTERVALS; s++) begin
+        expected_words[s] = 0;
+        delivered_words[s] = 0;
+        capture_time[s] = 0;
+        first_time[s] = 0;
+        last_time[s] = 0;
       end
+      if (!level_run) begin
+        for (int index = 0; index < word_count; index++) begin
+          expected_words[int'(words[index][31:16])]++;
+        end
+      end
+      $display("case %s: %0d samples, %0d operations, %0d words, %0d intervals", test_name, sample_count,
+               operation_count, word_count, interval_count);
+      loaded = 1;
     end
-    $display("case %s: %0d samples, %0d operations, %0d words, %0d intervals", test_name, sample_count,
-             operation_count, word_count, interval_count);
-    loaded = 1;
   end
 
   // clocks
@@ -276,13 +298,28 @@
     if (!$value$plusargs("period_ns=%f", core_period)) begin
       core_period = 7.512;
     end
-    forever #(core_period / 2.0) core_clk = ~core_clk;
+
+    // core_hold stops core_clk low, and core_ticks lets that many rising edges through meanwhile
+    forever begin
+      #(core_period / 2.0);
+      if (core_clk) begin
+        core_clk = 0;
+      end else if (!core_hold || core_ticks > 0) begin
+        if (core_hold) begin
+          core_ticks--;
+        end
+        core_clk = 1;
+      end
+    end
   end
 
   initial begin
-    adc_running = 1;
     #(ADC_PHASE);
-    while (adc_running) begin
+    forever begin
+      wait (adc_running || adc_ticks > 0);
+      if (!adc_running) begin
+        adc_ticks--;
+      end
       adc_clk = 1;
       #(ADC_PERIOD / 2.0);
       adc_clk = 0;
@@ -323,7 +360,8 @@
   end
 
   // spi host in mode 0, taking miso just before each rising edge
-  // spi_sclk has no lower frequency limit, so a frame may hold it low for a number of samples after the command
+  // spi_sclk has no lower frequency limit, so a frame may hold it low after the command, for a number of samples
+  // or while command_hold is set
   task automatic spi_frame(input logic read, input logic [6:0] address, input logic [15:0] data,
                            input int clocks, input int pause, output logic [15:0] value);
     logic [23:0] outgoing;
@@ -350,6 +388,11 @@
         resume_sample = samples_driven + pause;
         wait (samples_driven >= resume_sample);
       end
+      if (edge_number == 8 && command_hold) begin
+        command_held = 1;
+        wait (!command_hold);
+        command_held = 0;
+      end
     end
     #(SPI_TAIL);
     spi_cs_n = 1;
@@ -571,6 +614,7 @@
   // run control and watchdog
   initial begin
     realtime drain_start;
+    logic [15:0] status;
 
     wait (loaded);
     fork
@@ -588,6 +632,623 @@
       #(100.0);
     end
     #(SETTLE);
+
+    // no sample is lost at the specified clocks, and the flag is sticky, so one read at the end covers the run
+    if (test_mode == 2'b00) begin
+      spi_read(STATUS, status);
+      if (status & OVERFLOW) begin
+        fail($sformatf("STATUS 0x%04h at the end, capture overflow set with no sample lost", status));
+      end
+    end
+    finish_run();
+  end
+
+  // capture overflow tests
+  // adc_clk and core_clk are stopped and stepped by whole edges here, so the fifo holds exactly eight samples
+  // when one is lost, and every result is read over SPI
+  localparam int FIFO_DEPTH = 8;
+  localparam int INTERVAL_SAMPLES = 2048;
+  localparam int INTERVAL_WORDS = 1024;
+  localparam real DRAIN = 150.0;
+  localparam real QUIET = 2000.0;
+  localparam real DECODE_LIMIT = 25000.0;
+  localparam int OVERFLOW_WATCHDOG_US = 1000;
+
+  string overflow_tests [15] = '{"overflow_single", "overflow_stop_odd", "overflow_stop_even", "overflow_status",
+                                 "overflow_clear", "overflow_set_wins", "overflow_rst_n", "overflow_capture_reset",
+                                 "overflow_datapath_reset", "overflow_fifo_intact", "overflow_reset_in_clear",
+                                 "overflow_clear_after_reset", "overflow_adc_stop_in_clear", "overflow_read_on_set",
+                                 "overflow_pending_set_wins"};
+  string overflow_test = "";
+  int overflow_words = 0;
+
+  // core_clk toggles on a grid of half periods from time zero, so control changes land a quarter period off it
+  task automatic core_align();
+    realtime half;
+    realtime into;
+    half = core_period / 2.0;
+    into = $realtime - half * $floor($realtime / half);
+    #(half / 2.0 - into + (into > half / 2.0 ? half : 0.0));
+  endtask
+
+  // adc_clk restarts at the phase it has from time zero, an odd number of picoseconds off that grid, so none of
+  // its rising edges can meet a core_clk edge
+  task automatic adc_align();
+    realtime half;
+    realtime into;
+    half = core_period / 2.0;
+    into = $realtime - half * $floor($realtime / half);
+    #(ADC_PHASE - into + (into > ADC_PHASE ? half : 0.0));
+  endtask
+
+  task automatic core_stop();
+    core_align();
+    core_hold = 1;
+    #(core_period);
+  endtask
+
+  task automatic core_start();
+    core_align();
+    core_hold = 0;
+  endtask
+
+  task automatic core_pulses(input int count);
+    core_align();
+    core_ticks = count;
+    wait (core_ticks == 0);
+    #(core_period);
+  endtask
+
+  task automatic adc_stop();
+    adc_running = 0;
+    #(ADC_PERIOD + 1.0);
+  endtask
+
+  task automatic adc_start();
+    adc_align();
+    adc_running = 1;
+  endtask
+
+  task automatic adc_pulses(input int count);
+    adc_align();
+    adc_ticks = count;
+    wait (adc_ticks == 0);
+    #(ADC_PERIOD);
+  endtask
+
+  // samples are zero without adc_sync unless a test sets one while adc_clk is stopped
+  always @(posedge adc_clk) begin
+    if (directed) begin
+      #(ADC_DRIVE);
+      {adc_frame, adc_sync, adc_data} = '0;
+    end
+  end
+
+  always @(negedge out_clk) begin
+    if (directed && out_valid) begin
+      overflow_words++;
+    end
+  end
+
+  task automatic expect_status(input logic [15:0] expected, input string step);
+    logic [15:0] value;
+    spi_read(STATUS, value);
+    if (value !== expected) begin
+      fail($sformatf("%s, %s: STATUS 0x%04h, expected 0x%04h", overflow_test, step, value, expected));
+    end
+  endtask
+
+  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string step);
+    logic [15:0] value;
+    spi_read(address, value);
+    if (value !== expected) begin
+      fail($sformatf("%s, %s: register 0x%02h 0x%04h, expected 0x%04h", overflow_test, step, address, value,
+                     expected));
+    end
+  endtask
+
+  task automatic restart();
+    core_start();
+    adc_start();
+    {adc_frame, adc_sync, adc_data} = '0;
+    rst_n = 0;
+    #(RESET_LOW);
+    core_align();
+    rst_n = 1;
+    #(SETTLE);
+  endtask
+
+  // the fifo drains while adc_clk is stopped and fills while core_clk is stopped, so any edge past the eighth
+  // loses its sample
+  task automatic fill_fifo(input int edges);
+    adc_stop();
+    #(DRAIN);
+    core_stop();
+    adc_pulses(edges);
+  endtask
+
+  task automatic resume_clocks();
+    core_start();
+    #(DRAIN);
+    adc_start();
+    #(DRAIN);
+  endtask
+
+  // The write side still holds the read pointer from before the drain when adc_clk restarts, so its first two
+  // edges see the fifo as full as it was left. Seven samples stored lose one there, and eight lose two.
+  task automatic lose_samples(input int count);
+    fill_fifo(FIFO_DEPTH - 2 + count);
+    resume_clocks();
+  endtask
+
+  // set, sticky while capture runs on, then cleared for good
+  task automatic check_sticky(input string step);
+    expect_status(OVERFLOW, step);
+    #(QUIET);
+    expect_status(OVERFLOW, {step, ", later"});
+    spi_write(STATUS, OVERFLOW);
+    expect_status(16'h0000, {step, ", cleared"});
+    #(QUIET);
+    expect_status(16'h0000, {step, ", no loss since"});
+  endtask
+
+  task automatic overflow_single();
+    lose_samples(0);
+    expect_status(16'h0000, "no sample lost");
+    lose_samples(1);
+    check_sticky("one sample lost");
+  endtask
+
+  // three and sixteen samples lost while core_clk is stopped, two more as adc_clk restarts
+  task automatic overflow_stop_odd();
+    lose_samples(5);
+    check_sticky("five samples lost");
+  endtask
+
+  task automatic overflow_stop_even();
+    lose_samples(2 * FIFO_DEPTH + 2);
+    check_sticky("eighteen samples lost");
+  endtask
+
+  task automatic overflow_status();
+    spi_write(ACCESS_CONTROL, 16'h0003);
+    expect_status(ACCESS_ERROR, "access error alone");
+    lose_samples(1);
+    expect_status(OVERFLOW | ACCESS_ERROR, "flag beside the access error");
+    expect_register(ID, 16'h5CD0, "ID");
+    expect_register(CONTROL, 16'h0000, "CONTROL");
+    spi_write(HOP_SEED, OVERFLOW);
+    spi_write(CONTROL, OVERFLOW);
+    expect_status(OVERFLOW | ACCESS_ERROR, "bit 6 written to other registers");
+    spi_write(STATUS, ACCESS_ERROR);
+    expect_status(OVERFLOW, "access error cleared alone");
+    spi_write(ACCESS_CONTROL, 16'h0003);
+    spi_write(STATUS, OVERFLOW | ACCESS_ERROR);
+    expect_status(16'h0000, "both cleared by one write");
+  endtask
+
+  task automatic overflow_clear();
+    lose_samples(1);
+    spi_write(STATUS, 16'h0000);
+    expect_status(OVERFLOW, "write of 0");
+    spi_write(STATUS, ~OVERFLOW);
+    expect_status(OVERFLOW, "write of 0 to bit 6, 1 to every other bit");
+    spi_write(STATUS, OVERFLOW);
+    expect_status(16'h0000, "write of 1");
+    expect_status(16'h0000, "write of 1, read again");
+
+    // the handshake is idle again
+    lose_samples(1);
+    expect_status(OVERFLOW, "second loss");
+    spi_write(STATUS, OVERFLOW);
+    expect_status(16'h0000, "second clear");
+
+    // A clear waits for adc_clk, and a write of 1 meanwhile runs one more clear after it. The first clear lands
+    // on the third edge, the ninth and tenth samples are lost after it, and the second clear follows.
+    lose_samples(1);
+    adc_stop();
+    spi_write(STATUS, OVERFLOW);
+    expect_status(OVERFLOW, "clear waiting for adc_clk");
+    spi_write(STATUS, OVERFLOW);
+    core_stop();
+    adc_pulses(FIFO_DEPTH + 2);
+    core_start();
+    #(DRAIN);
+    expect_status(OVERFLOW, "loss after the first clear");
+    adc_start();
+    #(DRAIN);
+    expect_status(16'h0000, "second clear after the first");
+    #(QUIET);
+    expect_status(16'h0000, "second clear, later");
+  endtask
+
+  // The write of 1 reaches the core before the fifo fills, and core_clk stops on the edge where the request rises,
+  // before the reader has seen the new samples. One adc_clk edge takes the request and loses a sample. The reader
+  // then drains the fifo, and the next two edges still see it full, so both lose their samples, and the clear lands
+  // on the second of them. Every later edge sees the drained fifo, so only that lost sample can keep the flag. With
+  // the drain before the first of those edges, the clearing edge sees the drained fifo and clears the two losses.
+  task automatic overflow_set_wins();
+    string step;
+    for (int collide = 0; collide < 2; collide++) begin
+      step = collide ? "sample lost on the clearing edge" : "samples lost before the clearing edge";
+      adc_stop();
+      #(DRAIN);
+      core_stop();
+      spi_write(STATUS, OVERFLOW);
+      core_pulses(2);
+      adc_pulses(FIFO_DEPTH);
+      core_pulses(1);
+      if (!collide) begin
+        core_start();
+        #(DRAIN);
+        core_stop();
+      end
+      adc_pulses(1);
+      core_start();
+      #(DRAIN);
+      adc_pulses(2);
+      adc_start();
+      #(DRAIN);
+      expect_status(collide ? OVERFLOW : 16'h0000, step);
+      #(QUIET);
+      expect_status(collide ? OVERFLOW : 16'h0000, {step, ", later"});
+      if (collide) begin
+        spi_write(STATUS, OVERFLOW);
+        expect_status(16'h0000, "clear after the collision");
+      end
+    end
+  endtask
+
+  task automatic overflow_rst_n();
+    lose_samples(1);
+    expect_status(OVERFLOW, "before rst_n");
+    restart();
+    expect_status(16'h0000, "after rst_n");
+    #(QUIET);
+    expect_status(16'h0000, "after rst_n, later");
+    lose_samples(1);
+    expect_status(OVERFLOW, "loss after rst_n");
+  endtask
+
+  task automatic capture_side_reset(input logic [15:0] request, input string name);
+    lose_samples(1);
+    expect_status(OVERFLOW, {"before the ", name});
+    spi_write(CONTROL, request);
+    expect_status(16'h0000, {name, " held"});
+    spi_write(CONTROL, 16'h0000);
+    expect_status(16'h0000, {"after the ", name});
+    #(QUIET);
+    expect_status(16'h0000, {"after the ", name, ", later"});
+    lose_samples(1);
+    expect_status(OVERFLOW, {"loss after the ", name});
+  endtask
+
+  task automatic overflow_capture_reset();
+    capture_side_reset(16'h0002, "capture reset");
+
+    // a clear still waiting for a stopped adc_clk is dropped by the reset and never clears a later loss
+    adc_stop();
+    spi_write(STATUS, OVERFLOW);
+    spi_write(CONTROL, 16'h0002);
+    spi_write(CONTROL, 16'h0000);
+    adc_start();
+    #(DRAIN);
+    expect_status(16'h0000, "capture reset with a clear waiting");
+    lose_samples(1);
+    #(QUIET);
+    expect_status(OVERFLOW, "loss after it, no late clear");
+  endtask
+
+  task automatic overflow_datapath_reset();
+    capture_side_reset(16'h0001, "datapath reset");
+  endtask
+
+  // Every code is allocated, and the frame start is the oldest of the eight stored samples when the ninth is lost
+  // with core_clk stopped. The interval then ends three samples late and must still decode in full.
+  task automatic overflow_fifo_intact();
+    logic [15:0] value;
+    int tries;
+    realtime limit;
+
+    spi_write(ACCESS_DATA0, 16'h0101);
+    spi_write(ACCESS_CONTROL, 16'h000C);
+    tries = 0;
+    do begin
+      spi_read(STATUS, value);
+      tries++;
+    end while ((value & ACCESS_BUSY) != 0 && tries < 20);
+    if (value & ACCESS_BUSY) begin
+      fail($sformatf("%s: map fill still busy after %0d polls", overflow_test, tries));
+    end
+    spi_write(COMMIT, 16'h0001);
+
+    adc_stop();
+    {adc_frame, adc_sync, adc_data} = {2'b11, 20'h00000};
+    adc_pulses(1);
+    overflow_words = 0;
+    fill_fifo(FIFO_DEPTH + 1);
+    resume_clocks();
+    repeat (INTERVAL_SAMPLES) @(posedge adc_clk);
+    adc_stop();
+
+    limit = $realtime + DECODE_LIMIT;
+    while (overflow_words < INTERVAL_WORDS && $realtime < limit) begin
+      #(100.0);
+    end
+    #(SETTLE);
+    if (overflow_words != INTERVAL_WORDS) begin
+      fail($sformatf("%s: %0d words from the interval with a lost sample, expected %0d", overflow_test,
+                     overflow_words, INTERVAL_WORDS));
+    end
+    expect_status(OVERFLOW, "after the interval");
+  endtask
+
+  // A clear is under way with one more pending, its request and acknowledge both high, and a sample is lost
+  // after its clearing edge when the reset comes. adc_clk stays stopped until STATUS has been read, so the write
+  // side must clear without its clock. A request of 0 selects rst_n.
+  task automatic reset_in_clear(input logic [15:0] request, input string name);
+    lose_samples(1);
+    expect_status(OVERFLOW, {"before the ", name});
+    adc_stop();
+    #(DRAIN);
+    core_stop();
+    spi_write(STATUS, OVERFLOW);
+    core_pulses(3);
+    spi_write(STATUS, OVERFLOW);
+    core_pulses(3);
+    if (request != 16'h0000) begin
+      spi_write(CONTROL, request);
+      core_pulses(2);
+    end
+
+    // clearing edge on the third, loss on the ninth
+    adc_pulses(FIFO_DEPTH + 1);
+    if (request != 16'h0000) begin
+      core_pulses(1);
+      core_start();
+      spi_write(CONTROL, 16'h0000);
+    end else begin
+      rst_n = 0;
+      #(RESET_LOW);
+      core_start();
+      core_align();
+      rst_n = 1;
+      #(SETTLE);
+    end
+
+    expect_status(16'h0000, {"after the ", name, ", adc_clk stopped"});
+    adc_start();
+    #(DRAIN);
+    expect_status(16'h0000, {"after the ", name});
+    #(QUIET);
+    expect_status(16'h0000, {"after the ", name, ", later"});
+    lose_samples(1);
+    #(QUIET);
+    expect_status(OVERFLOW, {"loss after the ", name});
+    spi_write(STATUS, OVERFLOW);
+    expect_status(16'h0000, {"clear after the ", name});
+  endtask
+
+  task automatic overflow_reset_in_clear();
+    reset_in_clear(16'h0000, "rst_n pulse");
+    reset_in_clear(16'h0002, "capture reset");
+    reset_in_clear(16'h0001, "datapath reset");
+  endtask
+
+  // The core side leaves reset on the core_clk edge that takes the CONTROL write, and the write of 1 acts on the
+  // third edge after it, while the adc_clk side stays in reset until adc_clk runs.
+  task automatic clear_after_reset(input logic [15:0] request, input string name);
+    lose_samples(1);
+    expect_status(OVERFLOW, {"before the ", name});
+    adc_stop();
+    spi_write(CONTROL, request);
+    expect_status(16'h0000, {name, " held, adc_clk stopped"});
+    spi_write(STATUS, OVERFLOW);
+    expect_status(16'h0000, {"write of 1 while the ", name, " is held"});
+    core_stop();
+    spi_write(CONTROL, 16'h0000);
+    core_pulses(3);
+    spi_write(STATUS, OVERFLOW);
+    core_start();
+    expect_status(16'h0000, {"write of 1 after the ", name, ", adc_clk stopped"});
+    adc_start();
+    #(DRAIN);
+    expect_status(16'h0000, {"write of 1 after the ", name});
+    #(QUIET);
+    expect_status(16'h0000, {"write of 1 after the ", name, ", later"});
+    lose_samples(1);
+    expect_status(OVERFLOW, {"loss after the ", name});
+    spi_write(STATUS, OVERFLOW);
+    expect_status(16'h0000, {"clear after the ", name});
+  endtask
+
+  task automatic overflow_clear_after_reset();
+    clear_after_reset(16'h0002, "capture reset");
+    clear_after_reset(16'h0001, "datapath reset");
+  endtask
+
+  // adc_clk stops once the request has crossed, first before the clearing edge and then after it, while core_clk
+  // runs on. A write of 1 in the second stop waits as a pending clear. adc_clk then restarts into a fifo that it
+  // left full, and the two samples lost there fall before the pending clear's clearing edge.
+  task automatic overflow_adc_stop_in_clear();
+    lose_samples(1);
+    adc_stop();
+    #(DRAIN);
+    core_stop();
+    spi_write(STATUS, OVERFLOW);
+    core_pulses(3);
+    adc_pulses(2);
+    core_start();
+    expect_status(OVERFLOW, "adc_clk stopped before the clearing edge");
+    adc_start();
+    #(DRAIN);
+    expect_status(16'h0000, "adc_clk restarted before the clearing edge");
+    #(QUIET);
+    expect_status(16'h0000, "adc_clk restarted before the clearing edge, later");
+
+    lose_samples(1);
+    adc_stop();
+    #(DRAIN);
+    core_stop();
+    spi_write(STATUS, OVERFLOW);
+    core_pulses(3);
+    adc_pulses(FIFO_DEPTH);
+    core_start();
+    expect_status(16'h0000, "adc_clk stopped after the clearing edge");
+    spi_write(STATUS, OVERFLOW);
+    expect_status(16'h0000, "write of 1 with adc_clk stopped after the clearing edge");
+    adc_start();
+    #(DRAIN);
+    expect_status(16'h0000, "adc_clk restarted after the clearing edge");
+    #(QUIET);
+    expect_status(16'h0000, "adc_clk restarted after the clearing edge, later");
+
+    lose_samples(1);
+    expect_status(OVERFLOW, "loss after both stops");
+    spi_write(STATUS, OVERFLOW);
+    expect_status(16'h0000, "clear after both stops");
+  endtask
+
+  // The read command is held after its eighth clock while core_clk is stepped, so that the read takes STATUS one
+  // core cycle after the flag leaves the synchronizer, on that edge, or one cycle before it. The fifo was left full
+  // and then drained, so the write side loses the first sample after adc_clk restarts and one more after the read.
+  task automatic overflow_read_on_set();
+    logic [15:0] value;
+    string step;
+    for (int lead = 0; lead < 3; lead++) begin
+      step = $sformatf("read command %0d core edges before the loss", lead);
+      fill_fifo(FIFO_DEPTH);
+      core_start();
+      #(DRAIN);
+      core_stop();
+      command_hold = 1;
+      fork
+        spi_read(STATUS, value);
+        begin
+          wait (command_held);
+          core_pulses(lead);
+          adc_pulses(1);
+          core_start();
+          #(DRAIN);
+          command_hold = 0;
+        end
+      join
+      if (value !== 16'h0000 && value !== OVERFLOW) begin
+        fail($sformatf("%s, %s: STATUS 0x%04h, expected 0x0000 or 0x%04h", overflow_test, step, value, OVERFLOW));
+      end
+      expect_status(OVERFLOW, {step, ", read again"});
+      adc_start();
+      #(DRAIN);
+      expect_status(OVERFLOW, {step, ", adc_clk restarted"});
+      spi_write(STATUS, OVERFLOW);
+      expect_status(16'h0000, {step, ", cleared"});
+    end
+  endtask
+
+  // The second of two writes of 1 waits as a pending clear. Each request falls or rises on a core_clk edge that
+  // comes before the reader has seen the eight samples written just before it, so the fifo is full on the
+  // following adc_clk edges. The write side sees it full on the pending clear's clearing edge, the third adc_clk
+  // edge after its request, only if the reader drains after the first of those edges. With the drain before it,
+  // only the samples lost on the two edges before the clearing edge set the flag, and the clear removes them.
+  task automatic overflow_pending_set_wins();
+    string step;
+    for (int collide = 0; collide < 2; collide++) begin
+      step = collide ? "loss on the pending clear's clearing edge" : "losses before the pending clear's clearing edge";
+      lose_samples(1);
+      adc_stop();
+      #(DRAIN);
+      core_stop();
+
+      // first request after a full fifo, pending write, clearing edge with a loss
+      spi_write(STATUS, OVERFLOW);
+      core_pulses(2);
+      adc_pulses(FIFO_DEPTH);
+      core_pulses(1);
+      adc_pulses(1);
+      core_start();
+      spi_write(STATUS, OVERFLOW);
+      core_stop();
+      adc_pulses(2);
+
+      // first request falls
+      core_pulses(1);
+      adc_pulses(FIFO_DEPTH);
+      core_pulses(2);
+      adc_pulses(1);
+      core_start();
+      #(DRAIN);
+      core_stop();
+      adc_pulses(2);
+
+      // pending request rises
+      core_pulses(1);
+      adc_pulses(FIFO_DEPTH);
+      core_pulses(2);
+      if (!collide) begin
+        core_start();
+        #(DRAIN);
+        core_stop();
+      end
+      adc_pulses(1);
+      core_start();
+      #(DRAIN);
+      adc_pulses(2);
+      adc_start();
+      #(DRAIN);
+
+      expect_status(collide ? OVERFLOW : 16'h0000, step);
+      #(QUIET);
+      expect_status(collide ? OVERFLOW : 16'h0000, {step, ", later"});
+      if (collide) begin
+        spi_write(STATUS, OVERFLOW);
+        expect_status(16'h0000, {step, ", cleared"});
+      end
+    end
+  endtask
+
+  initial begin
+    int ran;
+    int failures_before;
+
+    wait (directed);
+    fork
+      begin
+        #(OVERFLOW_WATCHDOG_US * 1000.0);
+        fail($sformatf("watchdog after %0d us in %s", OVERFLOW_WATCHDOG_US, overflow_test));
+        finish_run();
+      end
+    join_none
+
+    ran = 0;
+    foreach (overflow_tests[index]) begin
+      if (test_name == "overflow" || test_name == overflow_tests[index]) begin
+        overflow_test = overflow_tests[index];
+        failures_before = failures;
+        restart();
+        case (overflow_test)
+          "overflow_single": overflow_single();
+          "overflow_stop_odd": overflow_stop_odd();
+          "overflow_stop_even": overflow_stop_even();
+          "overflow_status": overflow_status();
+          "overflow_clear": overflow_clear();
+          "overflow_set_wins": overflow_set_wins();
+          "overflow_rst_n": overflow_rst_n();
+          "overflow_capture_reset": overflow_capture_reset();
+          "overflow_datapath_reset": overflow_datapath_reset();
+          "overflow_fifo_intact": overflow_fifo_intact();
+          "overflow_reset_in_clear": overflow_reset_in_clear();
+          "overflow_clear_after_reset": overflow_clear_after_reset();
+          "overflow_adc_stop_in_clear": overflow_adc_stop_in_clear();
+          "overflow_read_on_set": overflow_read_on_set();
+          default: overflow_pending_set_wins();
+        endcase
+        $display("%0.1f ns: %s %s", $realtime, overflow_test, failures == failures_before ? "passed" : "failed");
+        ran++;
+      end
+    end
+    if (ran == 0) begin
+      fail($sformatf("no test named %s", test_name));
+    end
     finish_run();
   end
 
