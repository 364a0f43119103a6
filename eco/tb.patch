--- a/tb/kultarr_fcm_tb.sv
+++ b/tb/kultarr_fcm_tb.sv
@@ -17,7 +17,11 @@
   localparam int LATENCY_LIMIT = 38;
   localparam int FRAME_HALFWORDS = 18;
   localparam int OVERFLOW_FRAMES = 60;           // minimum frames of the overflow segment
+  localparam int SNAPSHOT_STEPS = 16;            // flow snapshot phases around an errored update
+  localparam int SWEEP_END_STEPS = 12;           // word steps across the end of the clear sweep
+  localparam int MID_UPDATE_STEPS = 16;          // reset phases around an errored update
   localparam logic [31:0] SHIFT_PATTERN = 32'h3C5A_A5C3;  // last term write before the shift
+  localparam logic [31:0] REVISION_ID = 32'h4643_4D02;    // ID register of silicon revision 2
 
   // MEMORY SIZES
   localparam int STREAM_WORDS = 65536;
@@ -122,7 +126,7 @@
     core_phase = random_real(0.0, 8.0);
     rx_phase = random_real(0.0, 18.0);
     // runt_carry plays no case segment of its own and loads the runts tables
-    case_prefix = $sformatf("tests/cases/terms%0d/%s_", TERMS, (test_name == "runt_carry") ? "runts" : test_name);
+    case_prefix = $sformatf("build/eco/tests/cases/terms%0d/%s_", TERMS, (test_name == "runt_carry") ? "runts" : test_name);
     $display("BENCH NOTE: test %s seed %0d TERMS %0d core period %0.4f ns mosi delay %0.1f ns",
              test_name, seed, TERMS, core_high + core_low, mosi_delay);
     settings_done = 1'b1;
@@ -256,9 +260,12 @@
         eof_time = $realtime;
       end
       play_index++;
+      // A stop asked for after the last word began is dropped here, or it would cut the next
+      // segment after its first word.
       if (play_index > play_end) begin
         play_index = -1;
         playing = 1'b0;
+        abort_request = 1'b0;
       end
     end else begin
       // the second half of a word driven now is captured two rxclk edges after the last one
@@ -634,7 +641,7 @@
     if (status != STATUS_NOT_READY || data != 0)
       fail($sformatf("counter read during the clear sweep gave %02h/%08h, expected %02h/0",
                      status, data, STATUS_NOT_READY));
-    expect_reg(ADDR_ID, STATUS_OK, CHIP_ID);
+    expect_reg(ADDR_ID, STATUS_OK, REVISION_ID);
     expect_reg(ADDR_LAST_WRITE, STATUS_OK, 32'h0);
     expect_reg(ADDR_TERM_COUNT, STATUS_OK, TERMS);
     wait_ready();
@@ -674,6 +681,7 @@
       "resets": test_resets();
       "reset_lengths": test_reset_lengths();
       "runts": test_runts();
+      "errored": test_errored();
       "runt_carry": test_runt_carry();
       default: fail({"unknown test ", test_name});
     endcase
--- a/tb/kultarr_fcm_tests.svh
+++ b/tb/kultarr_fcm_tests.svh
@@ -252,7 +252,7 @@
   run_check(0);
 
   // fixed registers
-  expect_reg(ADDR_ID, STATUS_OK, CHIP_ID);
+  expect_reg(ADDR_ID, STATUS_OK, REVISION_ID);
   expect_reg(ADDR_TERM_COUNT, STATUS_OK, TERMS);
   expect_reg(ADDR_CONTROL, STATUS_OK, 32'h0);
   expect_reg(ADDR_STATUS, STATUS_OK, 32'h3, 32'h7);
@@ -274,7 +274,7 @@
   read_clear(ADDR_FLOWS, status, data);
   if (status != STATUS_BAD_ADDRESS || data != 0)
     fail($sformatf("read and clear of FLOW_TAG(0) gave %02h/%08h", status, data));
-  expect_reg(ADDR_ID, STATUS_OK, CHIP_ID);
+  expect_reg(ADDR_ID, STATUS_OK, REVISION_ID);
   if (TERMS < 64) begin
     read_clear(ADDR_COUNTERS | 16'(TERMS), status, data);
     if (status != STATUS_OK || data != 0)
@@ -589,7 +589,7 @@
   if (last_commit_time - reset_rise_time > SWEEP_CYCLES * core_period)
     fail("the counter write came after the clear sweep");
   expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_BAD_ADDRESS});
-  expect_reg(ADDR_ID, STATUS_OK, CHIP_ID);
+  expect_reg(ADDR_ID, STATUS_OK, REVISION_ID);
   expect_reg(ADDR_TERMS, STATUS_OK, 32'h0);
   expect_reg(ADDR_TERMS + 16'h0001, STATUS_OK, 32'h0);
   expect_reg(ADDR_TERMS + 16'h0002, STATUS_OK, 32'h0);
@@ -896,3 +896,185 @@
   for (int class_index = 0; class_index < 4; class_index++)
     expect_reg(ADDR_RUNTS + 16'(class_index), STATUS_OK, 32'h0);
 endtask
+
+// ERRORED FRAMES
+// Half-word offset of the last EOF in a segment, from its first half-word.
+function automatic int last_eof_offset(int number);
+  int offset;
+  offset = -1;
+  for (int i = segment_first[number]; i <= segment_last[number]; i++)
+    if (stream_mem[i][19])
+      offset = i - segment_first[number];
+  return offset;
+endfunction
+
+// Reads one flow entry, FLOW_TAG first, and fails unless the model held it at some point.
+task automatic check_flow_snapshot(input logic [15:0] base, input string when);
+  logic [31:0] entry [4];
+  for (int field = 0; field < 4; field++)
+    read_reg(base + 16'(field), entry[field]);
+  if (!flow_allowed(entry[0], entry[1], entry[2], entry[3], 1'b1))
+    fail($sformatf("flow entry read as %08h %08h %08h %08h %s, which it never held",
+                   entry[0], entry[1], entry[2], entry[3], when));
+endtask
+
+// Check 2 after a frame pair sent around the end of the clear sweep. The errored frame comes
+// first and may be dropped with the sweep, so its counters read the model's value or zero,
+// alike in both kinds; everything else reads the model's value.
+task automatic check_sweep_pair(output bit taken);
+  logic [31:0] data;
+  logic [15:0] addr;
+  int counted;
+  int dropped;
+  counted = 0;
+  dropped = 0;
+  for (int i = 0; i < TABLE_WORDS && expect_mem[i][55:48] != 8'hFF; i++)
+    if (expect_mem[i][55:48] == 2) begin
+      addr = expect_mem[i][47:32];
+      read_reg(addr, data);
+      if (counter_addr(addr) && addr[6] && data == 32'h0)
+        dropped++;
+      else if (data != expect_mem[i][31:0])
+        fail($sformatf("check 2: %04h reads %08h, model %08h", addr, data, expect_mem[i][31:0]));
+      else if (counter_addr(addr) && addr[6])
+        counted++;
+    end
+  if (counted == 0 && dropped == 0)
+    fail("check 2 has no errored counters");
+  if (counted != 0 && dropped != 0)
+    fail($sformatf("the errored frame counted in %0d counters and not in %0d", counted, dropped));
+  taken = (counted != 0);
+endtask
+
+task automatic test_errored();
+  logic [15:0] base;
+  real frame_period;
+  real address_lead;
+  real write_lead;
+  real play_time;
+  real eof_capture;
+  real start;
+  real offset;
+  real earliest;
+  real write_end;
+  real sweep_end;
+  real lowest;
+  real highest;
+  int eof_offset;
+  int frame;
+  int steps;
+  int taken_steps;
+  bit taken;
+  bit done;
+  watchdog_ns = 4.0e6;
+  frame_period = FRAME_HALFWORDS * RX_PERIOD;
+  address_lead = CS_LEAD + 23.0 * 2.0 * SCLK_HALF;
+  write_lead = CS_LEAD + 55.0 * 2.0 * SCLK_HALF;
+  for (int i = 0; i < ALLOWED_WORDS; i++)
+    allowed_mem[i] = '1;
+  $readmemh({case_prefix, "allowed.hex"}, allowed_mem);
+  base = ADDR_FLOWS + 16'(allowed_mem[0][127:96] * 4);
+
+  // errored misses on valid and invalid entries, errored hits, a good miss after an errored
+  // miss, and the ID register
+  bring_up();
+  apply_config(0);
+  play_wait(0);
+  core_cycles(100);
+  run_check(0);
+
+  // Back-to-back minimum frames, good at even positions and errored at odd ones. Each snapshot
+  // read ends its address one core cycle later after the capture of an errored EOF, so that
+  // over the run the copy is taken in every cycle of the errored update.
+  done = 1'b0;
+  steps = 0;
+  fork
+    begin
+      play_wait(1);
+      done = 1'b1;
+    end
+    begin
+      wait (playing);
+      play_time = $realtime;
+      while (!done && steps < SNAPSHOT_STEPS) begin
+        offset = (steps - DECODE_EDGES) * core_period;
+        earliest = ($realtime > cs_rise_time + CS_HIGH_MIN) ? $realtime : cs_rise_time + CS_HIGH_MIN;
+        frame = 1;
+        start = play_time - RX_HOLD + 2.0 * frame_period + offset - address_lead;
+        while (start < earliest) begin
+          frame += 2;
+          start += 2.0 * frame_period;
+        end
+        #(start - $realtime);
+        if (done)
+          break;
+        check_flow_snapshot(base, $sformatf("with its address ending %0.1f ns after the EOF of frame %0d",
+                                            offset, frame));
+        steps++;
+      end
+    end
+  join
+  note($sformatf("%0d snapshot reads stepped around errored updates", steps));
+  if (steps < SNAPSHOT_STEPS)
+    fail($sformatf("the alternation ended after %0d of %0d snapshot steps", steps, SNAPSHOT_STEPS));
+  core_cycles(100);
+  run_check(1);
+  check_latency(1'b0);
+
+  // An errored frame, then a good one of the same flow, sent a word later at each step around
+  // the end of the clear sweep; the steps must straddle the first word taken after it.
+  taken_steps = 0;
+  for (int step = 0; step < SWEEP_END_STEPS; step++) begin
+    monitor_reset();
+    write_end = last_commit_time;
+    sweep_end = write_end + (SWEEP_CYCLES + DECODE_EDGES) * core_period;
+    #(sweep_end + (step - SWEEP_END_STEPS / 2) * 2.0 * RX_PERIOD - $realtime);
+    play_wait(2);
+    core_cycles(100);
+    check_sweep_pair(taken);
+    taken_steps += int'(taken);
+  end
+  note($sformatf("sweep end steps: %0d of %0d took the errored frame", taken_steps, SWEEP_END_STEPS));
+  if (taken_steps == 0 || taken_steps == SWEEP_END_STEPS)
+    fail("the errored frame never straddled the end of the clear sweep");
+
+  // A monitor reset decoded in each core cycle from just before the errored EOF to past its
+  // update. The segment leads with idles long enough for the whole write to fit before the EOF.
+  eof_offset = last_eof_offset(3);
+  lowest = 1.0e9;
+  highest = -1.0e9;
+  for (int step = 0; step < MID_UPDATE_STEPS; step++) begin
+    #(CS_HIGH_MIN);
+    play(3);
+    eof_capture = $realtime - RX_HOLD + (eof_offset + 1) * RX_PERIOD;
+    offset = (step + 1) * core_period;
+    #(eof_capture + offset - DECODE_EDGES * core_period - write_lead - $realtime);
+    monitor_reset();
+    offset = last_commit_time + DECODE_EDGES * core_period - eof_capture;
+    lowest = (offset < lowest) ? offset : lowest;
+    highest = (offset > highest) ? offset : highest;
+    stop_segment();
+    wait_ready();
+    play_wait(4);
+    core_cycles(100);
+    run_check(3);
+  end
+  note($sformatf("monitor resets decoded from %0.1f to %0.1f ns after the errored EOF", lowest, highest));
+
+  // rst_n in each core cycle of the update of an errored miss
+  for (int step = 0; step < MID_UPDATE_STEPS / 2; step++) begin
+    play(3);
+    eof_capture = $realtime - RX_HOLD + (eof_offset + 1) * RX_PERIOD;
+    #(eof_capture + (step + 5) * core_period - $realtime);
+    chip_reset(CHIP_RESET_MIN);
+    stop_segment();
+    if (step % 2 == 0)
+      spi_wake();
+    wait_ready();
+    apply_config(0);
+    play_wait(4);
+    core_cycles(100);
+    run_check(3);
+  end
+  expect_reg(ADDR_ID, STATUS_OK, REVISION_ID);
+endtask
