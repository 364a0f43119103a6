// WORKLOAD
task automatic test_workload();
  logic [7:0] status;
  logic [31:0] value;
  logic [15:0] targets [$];
  real traffic_start;
  real traffic_end;
  bit done;
  int count;
  watchdog_ns = 3.0e6;
  bring_up();
  apply_config(0);

  for (int i = 0; i < TABLE_WORDS && expect_mem[i][55:48] != 8'hFF; i++)
    if (counter_addr(expect_mem[i][47:32]))
      targets.push_back(expect_mem[i][47:32]);

  done = 1'b0;
  count = 0;
  fork
    begin
      play(0);
      traffic_start = $realtime;
      wait (!playing);
      traffic_end = $realtime;
      done = 1'b1;
    end
    begin
      wait (playing);
      while (!done) begin
        read_clear(targets[(count * 37) % targets.size()], status, value);
        if (status != STATUS_OK)
          fail($sformatf("read and clear during the workload gave status %02h", status));
        count++;
      end
    end
  join
  note($sformatf("%0d read-and-clear transfers during %0d frames", count, eof_count));
  $display("FIGURE traffic_start_ns %0.0f", traffic_start);
  $display("FIGURE traffic_end_ns %0.0f", traffic_end);

  core_cycles(100);
  run_check(0);
  check_latency(1'b1);
  // Every term matches every frame, so the longest count latency is that of a frame with a
  // matching rule in every rule pair, 5 plus the number of pairs, with an empty result queue.
  expect_reg(ADDR_MAX_LATENCY, STATUS_OK, 32'(5 + (TERMS + 1) / 2));
endtask

// FRAMES
task automatic test_frames();
  watchdog_ns = 5.0e6;
  bring_up();
  apply_config(0);
  play_wait(0);
  core_cycles(100);
  run_check(0);

  apply_config(1);
  fork
    play_wait(1);
    begin
      // inside the first 537-word frame of the segment
      #(8000.0);
      expect_reg(ADDR_STATUS, STATUS_OK, 32'h7, 32'h7);
    end
  join
  core_cycles(100);
  expect_reg(ADDR_STATUS, STATUS_OK, 32'h3, 32'h7);
  run_check(1);

  // each term with its neighbour hit and not hit, AND-with-next clear then set
  apply_config(2);
  play_wait(2);
  apply_config(3);
  play_wait(3);
  core_cycles(100);
  run_check(2);

  // single-bit near misses on every bit of every term, then the exact values
  apply_config(4);
  play_wait(4);
  core_cycles(100);
  run_check(3);
  check_latency(1'b0);

  // The minimum SOFn3 frame carries the IEEE 802.3 CRC-32 of its header with the least
  // significant byte first on the link, as FC-FS sends it. Rule 0 matches every frame.
  bring_up();
  apply_config(5);
  play_wait(5);
  #(2000.0);

  // frame counters of rule 0 in sets {2, good} and {2, errored}, then flow entry 405
  expect_reg(16'h1100, STATUS_OK, 32'h1);
  expect_reg(16'h1140, STATUS_OK, 32'h0);
  expect_reg(16'h4654, STATUS_OK, 32'h8201_0203);
  expect_reg(16'h4656, STATUS_OK, 32'h1);
  expect_reg(16'h4657, STATUS_OK, 32'h9);
  run_check(4);

  // CRC word 0xB64325EF, fed most significant bit first, is errored and counts in the entry
  play_wait(6);
  #(2000.0);
  expect_reg(16'h1100, STATUS_OK, 32'h1);
  expect_reg(16'h1140, STATUS_OK, 32'h1);
  run_check(5);
endtask

// FLOWS
function automatic bit flow_allowed(logic [31:0] tag, logic [31:0] source, logic [31:0] frames,
                                    logic [31:0] words, bit with_tag);
  for (int i = 1; i < ALLOWED_WORDS && allowed_mem[i] != '1; i++)
    if ((!with_tag || allowed_mem[i][127:96] == tag) && allowed_mem[i][95:64] == source &&
        allowed_mem[i][63:32] == frames && allowed_mem[i][31:0] == words)
      return 1'b1;
  return 1'b0;
endfunction

task automatic test_flows();
  logic [15:0] base;
  logic [31:0] entry [4];
  logic [31:0] other;
  bit done;
  int reads;
  watchdog_ns = 3.0e6;
  for (int i = 0; i < ALLOWED_WORDS; i++)
    allowed_mem[i] = '1;
  $readmemh({case_prefix, "allowed.hex"}, allowed_mem);
  base = ADDR_FLOWS + 16'(allowed_mem[0][127:96] * 4);

  bring_up();
  apply_config(0);
  play_wait(0);
  core_cycles(100);
  run_check(0);

  // two flows of one entry alternate while the host reads it
  done = 1'b0;
  reads = 0;
  fork
    begin
      play_wait(1);
      done = 1'b1;
    end
    begin
      wait (playing);
      while (!done) begin
        for (int field = 0; field < 4; field++)
          read_reg(base + 16'(field), entry[field]);
        if (!flow_allowed(entry[0], entry[1], entry[2], entry[3], 1'b1))
          fail($sformatf("flow entry read as %08h %08h %08h %08h, which it never held",
                         entry[0], entry[1], entry[2], entry[3]));
        // without a FLOW_TAG read first, the other words take their own copy
        read_reg(base ^ 16'h0004, other);
        for (int field = 1; field < 4; field++)
          read_reg(base + 16'(field), entry[field]);
        if (!flow_allowed(0, entry[1], entry[2], entry[3], 1'b0))
          fail($sformatf("flow entry words read as %08h %08h %08h, which it never held",
                         entry[1], entry[2], entry[3]));
        reads++;
      end
    end
  join
  note($sformatf("%0d coherent flow reads during the alternation", reads));
  if (reads < 5)
    fail("too few flow reads during the alternation");

  core_cycles(100);
  run_check(1);

  // After a chip reset the holding register holds no entry, so the first reads of entry 0, its
  // source, frame and word counts before its tag, take a copy of the entry. Every term is
  // disabled, so each frame leaves only its flow update, whose count latency is 6 core cycles.
  bring_up();
  play_wait(2);
  core_cycles(100);
  run_check(2);
  expect_reg(ADDR_MAX_LATENCY, STATUS_OK, 32'd6);

  // A monitor reset clears the holding register, which holds entry 0 from the reads above.
  monitor_reset();
  wait_ready();
  run_check(3);
  expect_reg(ADDR_MAX_LATENCY, STATUS_OK, 32'h0);
endtask

// FORWARDING
// Read-and-clear commits land at a phase that steps through the frame period, so that over the
// run every issue distance to a frame update of the same counter occurs, before and after it.
task automatic test_forwarding();
  logic [7:0] status;
  logic [31:0] value;
  logic [15:0] early [$];
  logic [15:0] late [$];
  logic [15:0] target;
  real frame_period;
  real commit_delay;
  real offset;
  real start;
  real earliest;
  bit done;
  int steps;
  int early_steps;
  int late_steps;
  int refused;
  watchdog_ns = 3.0e6;
  frame_period = FRAME_HALFWORDS * (rx_high + rx_low);
  commit_delay = CS_LEAD + 71.0 * 2.0 * SCLK_HALF;

  for (int kind = 0; kind < 2; kind++) begin
    early.push_back(ADDR_COUNTERS | 16'(kind << 9) | 16'(4 << 6) | 16'(kind));
    early.push_back(ADDR_COUNTERS | 16'(kind << 9) | 16'(4 << 6) | 16'(1 - kind));
  end
  for (int rule = TERMS - 6; rule < TERMS; rule++)
    late.push_back(ADDR_COUNTERS | 16'((rule % 2) << 9) | 16'(4 << 6) | 16'(rule));

  bring_up();
  apply_config(0);

  done = 1'b0;
  steps = 0;
  early_steps = 0;
  late_steps = 0;
  refused = 0;
  fork
    begin
      play_wait(0);
      done = 1'b1;
    end
    begin
      wait (eof_count > 2);
      // Two steps in three go to the first rule pair, whose commit must land in the few idle
      // cycles just before a sweep; a commit that meets a sweep waits behind it anyway.
      while (!done && steps < 180) begin
        if (steps % 3 != 2) begin
          offset = (early_steps * frame_period) / 120.0;
          target = early[early_steps % early.size()];
          early_steps++;
        end else begin
          offset = (late_steps * frame_period) / 60.0;
          target = late[late_steps % late.size()];
          late_steps++;
        end
        offset = offset - frame_period * $floor(offset / frame_period);
        earliest = ($realtime > cs_rise_time + CS_HIGH_MIN) ? $realtime : cs_rise_time + CS_HIGH_MIN;
        start = eof_time + offset - commit_delay;
        while (start < earliest)
          start += frame_period;
        #(start - $realtime);
        read_clear(target, status, value);
        if (status != STATUS_OK)
          refused++;
        steps++;
      end
    end
  join
  note($sformatf("%0d read-and-clear commits stepped across %0d frames", steps, eof_count));
  if (steps < 180 || refused != 0)
    fail($sformatf("forwarding sweep ran %0d steps with %0d refused", steps, refused));

  core_cycles(100);
  run_check(0);
endtask

// SPI
task automatic test_spi();
  logic [7:0] status;
  logic [31:0] data;
  logic [31:0] value;
  logic [79:0] returned;
  logic [15:0] counter;
  logic [15:0] bad [$];
  logic [15:0] scratch;
  logic [15:0] switched;
  logic [31:0] frames_seen;
  logic [31:0] words_seen;
  logic [31:0] long_length;
  int first_eof;
  logic [7:0] commands [3] = '{OP_WRITE, OP_READ, OP_READ_CLEAR};
  int write_cuts [4] = '{55, 40, 24, 8};
  int clear_cuts [7] = '{26, 31, 33, 40, 41, 60, 71};
  bit done;
  watchdog_ns = 3.0e6;
  // terms 20 and 21 are unused by the configuration and take the scratch writes
  scratch = ADDR_TERMS + 16'(4 * 20);
  scan_toggle = 1'b1;
  bring_up();
  apply_config(0);
  play_wait(0);
  core_cycles(100);
  run_check(0);

  // fixed registers
  expect_reg(ADDR_ID, STATUS_OK, REVISION_ID);
  expect_reg(ADDR_TERM_COUNT, STATUS_OK, TERMS);
  expect_reg(ADDR_CONTROL, STATUS_OK, 32'h0);
  expect_reg(ADDR_STATUS, STATUS_OK, 32'h3, 32'h7);
  verify_config(0);

  // unmapped addresses
  bad = '{16'h0006, 16'h000F, 16'h0015, 16'h00FF, 16'h0103, 16'h0107,
          16'(ADDR_TERMS + 4 * TERMS), 16'h0FFF, 16'h1400, 16'h3FFF, 16'h4800, 16'hFFFF};
  foreach (bad[i])
    expect_reg(bad[i], STATUS_BAD_ADDRESS, 32'h0);

  // read and clear outside the counter space, and of an unused rule
  read_clear(ADDR_ID, status, data);
  if (status != STATUS_BAD_ADDRESS || data != 0)
    fail($sformatf("read and clear of ID gave %02h/%08h", status, data));
  read_clear(ADDR_RUNTS, status, data);
  if (status != STATUS_BAD_ADDRESS || data != 0)
    fail($sformatf("read and clear of RUNTS0 gave %02h/%08h", status, data));
  read_clear(ADDR_FLOWS, status, data);
  if (status != STATUS_BAD_ADDRESS || data != 0)
    fail($sformatf("read and clear of FLOW_TAG(0) gave %02h/%08h", status, data));
  expect_reg(ADDR_ID, STATUS_OK, REVISION_ID);
  if (TERMS < 64) begin
    read_clear(ADDR_COUNTERS | 16'(TERMS), status, data);
    if (status != STATUS_OK || data != 0)
      fail($sformatf("read and clear of rule %0d gave %02h/%08h", TERMS, status, data));
    expect_reg(ADDR_COUNTERS | 16'h0200 | 16'(TERMS), STATUS_OK, 32'h0);
  end

  // writes and LAST_WRITE
  spi_write(ADDR_ID, 32'h1234_5678);
  expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_BAD_ADDRESS});
  spi_write(scratch + 16'h0001, 32'hCAFE_F00D);
  expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_OK});
  expect_reg(scratch + 16'h0001, STATUS_OK, 32'hCAFE_F00D);
  spi_write(scratch + 16'h0003, 32'h1);
  expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_BAD_ADDRESS});
  expect_reg(scratch + 16'h0002, STATUS_OK, 32'h0);
  spi_write(ADDR_STATUS, 32'h0);
  expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_BAD_ADDRESS});
  spi_write(ADDR_COUNTERS, 32'h0);
  expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_BAD_ADDRESS});
  expect_reg(ADDR_COUNTERS, STATUS_OK, expected_value(0, ADDR_COUNTERS));
  spi_write(ADDR_FLOWS + 16'h0002, 32'h5);
  expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_BAD_ADDRESS});
  spi_write(ADDR_TERMS + 16'(4 * TERMS), 32'h0000_0100);
  expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_BAD_ADDRESS});
  spi_write(scratch, 32'h0000_0205);
  expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_OK});

  // unknown opcode: nothing changes and miso stays low
  spi_transfer(72, {8'h0, 8'h12, scratch + 16'h0002, 32'hFFFF_FFFF, 16'h0}, 72, -1.0, returned);
  if (returned[71:0] != 0)
    fail($sformatf("unknown opcode drove miso: %018h", returned[71:0]));
  spi_transfer(56, {24'h0, 8'h0A, ADDR_CONTROL, 32'h1}, 56, -1.0, returned);
  spi_transfer(72, {8'h0, 8'hFF, ADDR_COUNTERS, 48'h0}, 72, -1.0, returned);
  if (returned[71:0] != 0)
    fail($sformatf("opcode FF drove miso: %018h", returned[71:0]));
  expect_reg(scratch + 16'h0002, STATUS_OK, expected_config(0, scratch + 16'h0002));
  expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_OK});
  expect_reg(ADDR_STATUS, STATUS_OK, 32'h3, 32'h7);

  // every opcode one bit away from a command is ignored
  foreach (commands[c])
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      logic [7:0] opcode;
      opcode = commands[c] ^ (8'h1 << bit_index);
      if (opcode != OP_WRITE && opcode != OP_READ && opcode != OP_READ_CLEAR) begin
        spi_transfer(72, {8'h0, opcode, (c == 2) ? ADDR_COUNTERS : scratch + 16'h0002, 32'hFFFF_FFFF, 16'hFFFF},
                     72, -1.0, returned);
        if (returned[71:0] != 0)
          fail($sformatf("opcode %02h drove miso: %018h", opcode, returned[71:0]));
      end
    end
  expect_reg(scratch + 16'h0002, STATUS_OK, expected_config(0, scratch + 16'h0002));
  expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_OK});
  expect_reg(ADDR_STATUS, STATUS_OK, 32'h3, 32'h7);

  // cut-short writes do nothing, whatever their length
  foreach (write_cuts[i]) begin
    spi_write(scratch + 16'h0005, 32'hFFFF_0000 | 32'(write_cuts[i]), write_cuts[i]);
    expect_reg(scratch + 16'h0005, STATUS_OK, expected_config(0, scratch + 16'h0005));
  end
  spi_write(16'h0006, 32'h0, 55);
  expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_OK});

  // cut-short read and clear in the dummy, status and data phases changes nothing
  counter = ADDR_COUNTERS;
  foreach (clear_cuts[i])
    read_clear(counter, status, data, clear_cuts[i]);
  run_check(0);

  // counts that arrive between the read and the commit are kept
  done = 1'b0;
  fork
    begin
      play_wait(1);
      done = 1'b1;
    end
    begin
      wait (eof_count > 3);
      while (!done) begin
        read_clear(counter, status, value);
        if (status != STATUS_OK)
          fail($sformatf("read and clear during traffic gave status %02h", status));
      end
    end
  join
  core_cycles(100);
  run_check(1);

  // A term value is rewritten in the middle of a long frame. Frames that end before the write
  // see the old value and frames that start well after it see the new one. The long frame may
  // see either, and every other term must count it exactly.
  apply_config(2);
  switched = ADDR_TERMS + 16'(4 * 3 + 2);
  first_eof = eof_count;
  fork
    play_wait(2);
    begin
      wait (eof_count == first_eof + 8);
      #(400.0);
      spi_write(switched, expected_config(3, switched));
      if (eof_count != first_eof + 8)
        fail("the term write did not land inside the long frame");
    end
  join
  expect_reg(switched, STATUS_OK, expected_config(3, switched));
  core_cycles(100);
  run_check(2);
  long_length = expected_value(2, ADDR_COUNTERS | 16'h0200 | 16'(6 << 6)) -
                expected_value(1, ADDR_COUNTERS | 16'h0200 | 16'(6 << 6));
  read_reg(ADDR_COUNTERS | 16'(6 << 6) | 16'd3, frames_seen);
  read_reg(ADDR_COUNTERS | 16'h0200 | 16'(6 << 6) | 16'd3, words_seen);
  if (!(frames_seen == 0 && words_seen == 0) && !(frames_seen == 1 && words_seen == long_length))
    fail($sformatf("term 3 counted the long frame as %0d frames of %0d words (length %0d)",
                   frames_seen, words_seen, long_length));

  // bits after the end of a command are ignored until cs_n rises
  spi_transfer(80, {OP_WRITE, scratch + 16'h0002, 32'h1357_9BDF, OP_WRITE, scratch + 16'h0005}, 80, -1.0,
               returned);
  expect_reg(scratch + 16'h0002, STATUS_OK, 32'h1357_9BDF);
  expect_reg(scratch + 16'h0005, STATUS_OK, 32'h0);
  read_reg(counter, data);
  spi_transfer(80, {OP_READ_CLEAR, counter, 56'h0}, 80, -1.0, returned);
  if (returned[47:40] != STATUS_OK || returned[39:8] != data)
    fail($sformatf("long read and clear returned %02h/%08h, expected %02h/%08h",
                   returned[47:40], returned[39:8], STATUS_OK, data));
  expect_reg(counter, STATUS_OK, 32'h0);
  cleared[counter] = cleared[counter] + data;

  // a write whose cs_n rises 5 ns after the last rising sclk edge
  spi_write(scratch + 16'h0006, 32'h89AB_CDEF, 56, 5.0);
  expect_reg(scratch + 16'h0006, STATUS_OK, 32'h89AB_CDEF);
  spi_write(scratch + 16'h0006, 32'h0123_4567, 56, 5.0);
  spi_write(scratch + 16'h0005, 32'h7654_3210, 56, 5.0);
  expect_reg(scratch + 16'h0006, STATUS_OK, 32'h0123_4567);
  expect_reg(scratch + 16'h0005, STATUS_OK, 32'h7654_3210);

  // back-to-back transfers at the minimum cs_n high time
  apply_config(1);
  verify_config(1);
  for (int i = 0; i < TABLE_WORDS && config_mem[i][55:48] != 8'hFF; i++)
    if (config_mem[i][55:48] == 1) begin
      value = ~config_mem[i][31:0] & ((config_mem[i][33:32] == 2'd0) ? 32'h0000_033F : 32'hFFFF_FFFF);
      spi_write(config_mem[i][47:32], value);
      spi_read(OP_READ, config_mem[i][47:32], status, data);
      if (status != STATUS_OK || data != value)
        fail($sformatf("back-to-back write and read of %04h gave %02h/%08h, expected %08h",
                       config_mem[i][47:32], status, data, value));
    end

  // Every core clock gate takes its test enable from scan_en, so a shift clocks every term
  // register. With no chains stitched (RTL, synthesized netlist) each one loads the word of the
  // last term write, here to TERM_VALUE(0), and on the final netlist each one holds the chain's
  // constant, 0. Either way every TERM_VALUE reads the same afterwards.
  spi_write(ADDR_TERMS + 16'h0002, SHIFT_PATTERN);
  core_cycles(20);
  scan_shift();
  check_terms_after_shift();
  bring_up();

  // TERM_CONTROL written while a frame is open, on the chip just reset
  term_control_writes();

  // TERM_CONTROL of every term written inside a frame, on a chip reset again
  bring_up();
  term_control_sweep(8, 10, 11, 13, 20);
endtask

// SCAN SHIFT
// With test_mode and scan_en high, a constant on each scan input must reach its scan output once
// the chain's clock has run longer than the chain. The edge counts exceed the registers that
// each clock domain holds. Chain 3 needs cs_n low, which releases the SPI transfer state.
task automatic scan_shift();
  scan_toggle = 1'b0;
  @(posedge core_clk);
  valid_from_edge = 32'h7FFF_FFFF;
  wait (!spi_busy);
  spi_busy = 1'b1;
  test_mode = 1'b1;
  scan_en = 1'b1;
  cs_n = 1'b0;
  for (int level = 1; level >= 0; level--) begin
    scan_in = {4{1'(level)}};
    fork
      repeat (1000) @(posedge rxclk);
      repeat (6000) @(posedge core_clk);
      repeat (400) begin
        #(SCLK_HALF);
        sclk = 1'b1;
        #(SCLK_HALF);
        sclk = 1'b0;
      end
    join
    #(1.0);
    if (scan_out !== {4{1'(level)}})
      fail($sformatf("scan_out is %b after shifting in %0d on every chain", scan_out, level));
  end
  cs_n = 1'b1;
  cs_rise_time = $realtime;
  scan_en = 1'b0;
  test_mode = 1'b0;
  spi_busy = 1'b0;
endtask

task automatic check_terms_after_shift();
  logic [31:0] first;
  logic [31:0] data;
  int differ;
  differ = 0;
  read_reg(ADDR_TERMS + 16'h0002, first);
  if (first != SHIFT_PATTERN && first != 32'h0)
    fail($sformatf("TERM_VALUE(0) reads %08h after the shift, expected %08h or 0", first, SHIFT_PATTERN));
  for (int t = 1; t < TERMS; t++) begin
    read_reg(ADDR_TERMS + 16'(4 * t + 2), data);
    if (data != first) begin
      differ++;
      fail($sformatf("TERM_VALUE(%0d) reads %08h after the shift, TERM_VALUE(0) %08h", t, data, first));
    end
  end
  note($sformatf("after the shift %0d of %0d TERM_VALUE registers read %08h", TERMS - differ, TERMS, first));
endtask

function automatic logic [31:0] expected_config(int block, logic [15:0] addr);
  for (int i = 0; i < TABLE_WORDS && config_mem[i][55:48] != 8'hFF; i++)
    if (config_mem[i][55:48] == block && config_mem[i][47:32] == addr)
      return config_mem[i][31:0];
  return 32'h0;
endfunction

// RESETS
function automatic logic [15:0] first_flow(int check);
  for (int i = 0; i < TABLE_WORDS && expect_mem[i][55:48] != 8'hFF; i++)
    if (expect_mem[i][55:48] == check && expect_mem[i][47:32] >= ADDR_FLOWS && expect_mem[i][31])
      return expect_mem[i][47:32];
  return ADDR_FLOWS;
endfunction

// The read is the first transfer after rst_n. rst_n rises half a core_clk cycle from an edge,
// and the last address bit is sampled half a cycle before the first of the DECODE_EDGES, so
// the core edge that decodes the read is exact.
task automatic read_after_reset(input logic [15:0] addr, input int decode_edge, output logic [7:0] status,
                                output logic [31:0] data);
  real first_edge;
  real period;
  real address_end;
  rst_n = 1'b0;
  #(CHIP_RESET_MIN);
  @(negedge core_clk);
  rst_n = 1'b1;
  cleared.delete();
  @(posedge core_clk);
  first_edge = $realtime;
  @(posedge core_clk);
  period = $realtime - first_edge;
  address_end = first_edge + (decode_edge - DECODE_EDGES) * period - period / 2.0;
  #(address_end - (CS_LEAD + 23.0 * 2.0 * SCLK_HALF) - $realtime);
  spi_read(OP_READ, addr, status, data);
  if (address_end_time - address_end > 0.5 || address_end - address_end_time > 0.5)
    fail($sformatf("the read meant for core edge %0d ended its address at %0.3f ns, not %0.3f ns",
                   decode_edge, address_end_time, address_end));
endtask

// A counter read decoded one edge before READY_EDGE is refused and one decoded on it is served.
// A STATUS read samples READY one edge after its decode, so it shows READY one edge earlier.
task automatic check_reset_exit();
  logic [7:0] status;
  logic [31:0] data;
  read_after_reset(ADDR_COUNTERS, READY_EDGE - 1, status, data);
  if (status != STATUS_NOT_READY || data != 0)
    fail($sformatf("counter read decoded on core edge %0d after rst_n gave %02h/%08h, expected %02h/0",
                   READY_EDGE - 1, status, data, STATUS_NOT_READY));
  read_after_reset(ADDR_COUNTERS, READY_EDGE, status, data);
  if (status != STATUS_OK || data != 0)
    fail($sformatf("counter read decoded on core edge %0d after rst_n gave %02h/%08h, expected %02h/0",
                   READY_EDGE, status, data, STATUS_OK));
  read_after_reset(ADDR_STATUS, READY_EDGE - 2, status, data);
  if (status != STATUS_OK || data[0] != 1'b0)
    fail($sformatf("STATUS read decoded on core edge %0d after rst_n gave %02h/%08h, expected READY 0",
                   READY_EDGE - 2, status, data));
  read_after_reset(ADDR_STATUS, READY_EDGE - 1, status, data);
  if (status != STATUS_OK || data[0] != 1'b1)
    fail($sformatf("STATUS read decoded on core edge %0d after rst_n gave %02h/%08h, expected READY 1",
                   READY_EDGE - 1, status, data));
  note($sformatf("counter reads served from core edge %0d after rst_n rises", READY_EDGE));
endtask

task automatic test_resets();
  logic [7:0] status;
  logic [31:0] data;
  logic [15:0] target;
  logic [15:0] flow_tag;
  real write_end;
  real sweep_end;
  real read_at;
  int refused;
  int served;
  watchdog_ns = 3.0e6;
  bring_up();
  apply_config(0);
  play_wait(0);
  core_cycles(100);
  run_check(0);

  // rst_n alone in mid-traffic
  flow_tag = first_flow(0);
  read_reg(flow_tag, data);
  play(1);
  #(3000.0 + random_real(0.0, 300.0));
  chip_reset(CHIP_RESET_MIN + 50.0);

  // the first transfer is a write to the counter space, inside the clear sweep
  fork
    begin
      #(200.0);
      stop_segment();
    end
    spi_write(ADDR_COUNTERS | 16'h000A, 32'h0000_0001);
  join
  if (last_commit_time - reset_rise_time > SWEEP_CYCLES * core_period)
    fail("the counter write came after the clear sweep");
  expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_BAD_ADDRESS});
  expect_reg(ADDR_ID, STATUS_OK, REVISION_ID);
  expect_reg(ADDR_TERMS, STATUS_OK, 32'h0);
  expect_reg(ADDR_TERMS + 16'h0001, STATUS_OK, 32'h0);
  expect_reg(ADDR_TERMS + 16'h0002, STATUS_OK, 32'h0);
  wait_ready();
  expect_reg(flow_tag + 16'h0001, STATUS_OK, 32'h0);
  expect_reg(ADDR_COUNTERS | 16'h000A, STATUS_OK, 32'h0);
  apply_config(0);
  core_cycles(50);
  play_wait(2);
  core_cycles(100);
  run_check(2);

  // monitor reset alone in mid-traffic; the traffic stops well before the sweep ends
  flow_tag = first_flow(2);
  read_reg(flow_tag, data);
  play(3);
  #(2000.0 + random_real(0.0, 300.0));
  fork
    monitor_reset();
    begin
      #(CS_LEAD + 56.0 * 2.0 * SCLK_HALF + 200.0);
      stop_segment();
    end
  join
  write_end = last_commit_time;
  spi_read(OP_READ, ADDR_FLOWS, status, data);
  if (status != STATUS_NOT_READY || data != 0)
    fail($sformatf("flow read during the clear sweep gave %02h/%08h", status, data));
  spi_write(ADDR_TERMS + 16'h0002, expected_config(0, ADDR_TERMS + 16'h0002));
  expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_OK});
  wait_ready();
  if ($realtime - write_end < SWEEP_CYCLES * core_period)
    fail("READY came back before a full clear sweep");
  expect_reg(flow_tag + 16'h0002, STATUS_OK, 32'h0);
  verify_config(0);
  expect_reg(ADDR_MAX_LATENCY, STATUS_OK, 32'h0);
  run_check(3);
  play_wait(4);
  core_cycles(100);
  run_check(4);

  // cs_n high in mid-transfer, then a full write right after
  spi_write(ADDR_TERMS + 16'h0002, 32'hFFFF_FFFF, 30);
  spi_write(ADDR_TERMS + 16'h0002, expected_config(0, ADDR_TERMS + 16'h0002));
  expect_reg(ADDR_TERMS + 16'h0002, STATUS_OK, expected_config(0, ADDR_TERMS + 16'h0002));

  // Read and clear around the end of the clear sweep. Each read lands at a later point near
  // the end; a refused read must never subtract, and a served one must see a cleared counter.
  target = ADDR_COUNTERS;
  refused = 0;
  served = 0;
  for (int step = 0; step < 16; step++) begin
    monitor_reset();
    write_end = last_commit_time;
    sweep_end = write_end + (SWEEP_CYCLES + 4) * core_period;
    read_at = sweep_end + (step - 8) * 0.75 * core_period;
    #(read_at - (CS_LEAD + 23.0 * 2.0 * SCLK_HALF) - $realtime);
    fork
      begin
        read_clear(target, status, data);
        if (status == STATUS_OK) begin
          served++;
          if (data != 0)
            fail($sformatf("read right after the clear sweep gave %08h, expected 0", data));
        end else if (status == STATUS_NOT_READY)
          refused++;
        else
          fail($sformatf("read and clear near the sweep end gave status %02h", status));
      end
      begin
        // frames that reach the core after the sweep and before the commit
        #(read_at + 900.0 - $realtime);
        play_wait(5);
      end
    join
    core_cycles(100);
    run_check(5);
    cleared.delete();
  end
  note($sformatf("sweep end steps: %0d refused, %0d served", refused, served));
  if (refused == 0 || served == 0)
    fail("the reads never straddled the end of the clear sweep");

  // A frame left open when a monitor reset comes is truncated without a runt count. The first
  // transfer after the reset writes to the flow space, and runts and frames arrive, all inside
  // the clear sweep, where the receive side drops them.
  play_wait(6);
  core_cycles(100);
  run_check(6);
  expect_reg(ADDR_STATUS, STATUS_OK, 32'h7, 32'h7);
  flow_tag = first_flow(6);
  monitor_reset();
  write_end = last_commit_time;
  fork
    spi_write(flow_tag + 16'h0002, 32'h0000_0003);
    begin
      #(100.0);
      play_wait(7);
    end
  join
  if (last_commit_time - write_end > SWEEP_CYCLES * core_period)
    fail("the flow write came after the clear sweep");
  if ($realtime - write_end > SWEEP_CYCLES * core_period)
    fail("the dropped segment ran past the clear sweep");
  expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_BAD_ADDRESS});
  wait_ready();
  expect_reg(ADDR_STATUS, STATUS_OK, 32'h3, 32'h7);
  run_check(7);
  play_wait(8);
  core_cycles(100);
  run_check(8);

  // rst_n exit, edge by edge
  check_reset_exit();

  // rst_n released while core_clk is stopped
  core_clock_stopped();
endtask

// RESET LENGTHS
task automatic recover_and_count();
  wait_ready();
  expect_reg(ADDR_TERMS + 16'h0005, STATUS_OK, 32'h0);
  apply_config(0);
  play_wait(0);
  core_cycles(100);
  run_check(0);
endtask

task automatic test_reset_lengths();
  logic [79:0] returned;
  real first_edge;
  real sweep_end;
  watchdog_ns = 3.0e6;

  // random start: pin activity with no reset, then the shortest rst_n
  fork
    begin
      #(random_real(200.0, 600.0));
      play(1);
    end
    begin
      for (int i = 0; i < 6; i++) begin
        spi_transfer(80, {next_random(), next_random(), 16'(next_random())}, 8 + next_random() % 72,
                     -1.0, returned);
      end
    end
  join
  #(random_real(0.0, 20.0));
  chip_reset(CHIP_RESET_MIN);
  stop_segment();
  spi_wake();
  recover_and_count();

  // rst_n and a cs_n high time both at their minimum, overlapping
  fork
    spi_transfer(56, {24'h0, OP_WRITE, ADDR_TERMS + 16'h0005, 32'hFFFF_FFFF}, 30, -1.0, returned);
    begin
      wait (!cs_n);
      #(CS_LEAD + 28.5 * 2.0 * SCLK_HALF);
      chip_reset(CHIP_RESET_MIN);
    end
  join
  spi_wake();
  recover_and_count();

  // rst_n asserted at each point of the rxclk-to-core transfer of a word; every other step
  // starts with a real command instead of the short wake-up transfer
  for (int step = 0; step < 12; step++) begin
    play(1);
    #(1000.0);
    @(posedge rxclk);
    #(step * 2.0 * RX_PERIOD / 12.0 + 0.3);
    chip_reset(CHIP_RESET_MIN);
    stop_segment();
    if (step % 2 == 0)
      spi_wake();
    recover_and_count();
  end

  // rst_n asserted at each point of the sclk-to-core transfer of a write, and a term write as
  // the first transfer after it
  for (int step = 0; step < 12; step++) begin
    fork
      spi_write(ADDR_TERMS + 16'h0005, 32'h5A5A_A5A5);
      begin
        wait (!cs_n);
        #(CS_LEAD + 55.0 * 2.0 * SCLK_HALF + step * core_period + 0.2);
        chip_reset(CHIP_RESET_MIN);
      end
    join
    spi_write(ADDR_TERMS + 16'h001D, 32'hA5C3_0F96 ^ 32'(step));
    recover_and_count();
    expect_reg(ADDR_TERMS + 16'h001D, STATUS_OK, 32'hA5C3_0F96 ^ 32'(step));
  end

  // The receive side drops words until the clear sweep ends, 2 + 512 core_clk edges after rst_n
  // rises. SOFs replace the idles over the last 400 ns of the sweep, up to one captured 1 ns
  // before its end, and none may open a frame or count as a truncated one. rst_n rises about half
  // a core_clk cycle from an edge, so the edge count is exact.
  @(negedge core_clk);
  chip_reset(CHIP_RESET_MIN);
  @(posedge core_clk);
  first_edge = $realtime;
  @(posedge core_clk);
  sweep_end = first_edge + (SWEEP_CYCLES + 1) * ($realtime - first_edge);
  burst_from = sweep_end - 400.0;
  burst_until = sweep_end - 1.0;
  #(sweep_end + 100.0 - $realtime);
  wait_ready();
  expect_reg(ADDR_STATUS, STATUS_OK, 32'h3, 32'h7);
  for (int class_index = 0; class_index < 4; class_index++)
    expect_reg(ADDR_RUNTS + 16'(class_index), STATUS_OK, 32'h0);
endtask

// RUNTS
task automatic test_runts();
  logic [31:0] dropped;
  logic [31:0] data;
  logic [31:0] expected;
  logic [15:0] addr;
  watchdog_ns = 3.0e6;
  bring_up();
  apply_config(0);
  play_wait(0);
  core_cycles(100);
  run_check(0);
  check_latency(1'b0);

  // At the link's own rate a frame of 9 words or more never finds the result queue full. The
  // link is clocked at 120 MHz here, a word every two core cycles, so that back-to-back minimum
  // frames with every rule matching outrun the sweep. Term offsets stay below 4, clear of the
  // last content words. Every frame still reaches the flow table.
  set_link_period(8.3333);
  play_wait(1);
  set_link_period(RX_PERIOD);
  core_cycles(200);
  read_reg(ADDR_OVERFLOW, dropped);
  note($sformatf("%0d of %0d minimum frames dropped at the full result queue", dropped, OVERFLOW_FRAMES));
  if (dropped == 0 || dropped >= OVERFLOW_FRAMES)
    fail($sformatf("OVERFLOW is %0d after %0d frames at twice the word rate", dropped, OVERFLOW_FRAMES));
  for (int i = 0; i < TABLE_WORDS && expect_mem[i][55:48] != 8'hFF; i++)
    if (expect_mem[i][55:48] == 1) begin
      addr = expect_mem[i][47:32];
      expected = expect_mem[i][31:0];
      if (addr == ADDR_OVERFLOW)
        expected = expected + dropped;
      else if (counter_addr(addr))
        expected = expected - dropped * (addr[9] ? MIN_FRAME_WORDS : 1);
      read_reg(addr, data);
      if (data != expected)
        fail($sformatf("after the overflow %04h reads %08h, expected %08h", addr, data, expected));
    end
endtask

// RUNT COUNTER CARRIES
// A runt counter needs 2^28 runts or more to reach its upper bits, far beyond a short run, so
// the bench top kultarr_fcm_preset_tb presets each one a few counts below a carry (into bit 28,
// 29 or 30, or past bit 31) while the link carries idles. Without that top the run fails.
task automatic test_runt_carry();
  logic [31:0] data;
  logic [31:0] expected;
  int runts [0:3];
  watchdog_ns = 1.0e6;
  bring_up();

  // preset point: READY, idles only, no frame open
  runt_preset = {32'h1FFF_FFFA, 32'h3FFF_FFFB, 32'h0FFF_FFFC, 32'hFFFF_FFF9};
  @(negedge core_clk);
  runt_preset_request = 1'b1;
  for (int cycle = 0; cycle < 20 && !runt_preset_done; cycle++)
    @(posedge core_clk);
  runt_preset_request = 1'b0;
  if (!runt_preset_done) begin
    fail("runt counters were not preset; this run needs the bench top kultarr_fcm_preset_tb");
    return;
  end
  for (int class_index = 0; class_index < 4; class_index++)
    expect_reg(ADDR_RUNTS + 16'(class_index), STATUS_OK, runt_preset[class_index]);

  // a burst of SOFs per class, each truncating the frame of the one before
  for (int class_index = 0; class_index < 4; class_index++) begin
    burst_class = 2'(class_index);
    @(posedge rxclk);
    burst_from = $realtime;
    burst_until = $realtime + (20.0 + 2.0 * class_index) * RX_PERIOD;
    #(burst_until + 4.0 * RX_PERIOD - $realtime);
  end
  core_cycles(40);

  // the last class 3 frame stays open
  for (int class_index = 0; class_index < 4; class_index++)
    runts[class_index] = burst_sofs[class_index] - ((class_index == 3) ? 1 : 0);
  note($sformatf("runts sent per class: %0d %0d %0d %0d", runts[0], runts[1], runts[2], runts[3]));
  for (int class_index = 0; class_index < 4; class_index++) begin
    expected = runt_preset[class_index] + 32'(runts[class_index]);
    read_reg(ADDR_RUNTS + 16'(class_index), data);
    if (data != expected)
      fail($sformatf("RUNTS%0d reads %08h after %0d runts from %08h, expected %08h",
                     class_index, data, runts[class_index], runt_preset[class_index], expected));
  end
  expect_reg(ADDR_STATUS, STATUS_OK, 32'h7, 32'h7);

  // a monitor reset clears every runt counter, and the open frame is not counted
  monitor_reset();
  wait_ready();
  for (int class_index = 0; class_index < 4; class_index++)
    expect_reg(ADDR_RUNTS + 16'(class_index), STATUS_OK, 32'h0);
endtask

// ERRORED FRAMES
// Half-word offset of the last EOF in a segment, from its first half-word.
function automatic int last_eof_offset(int number);
  int offset;
  offset = -1;
  for (int i = segment_first[number]; i <= segment_last[number]; i++)
    if (stream_mem[i][19])
      offset = i - segment_first[number];
  return offset;
endfunction

// Reads one flow entry, FLOW_TAG first, and fails unless the model held it at some point.
task automatic check_flow_snapshot(input logic [15:0] base, input string when);
  logic [31:0] entry [4];
  for (int field = 0; field < 4; field++)
    read_reg(base + 16'(field), entry[field]);
  if (!flow_allowed(entry[0], entry[1], entry[2], entry[3], 1'b1))
    fail($sformatf("flow entry read as %08h %08h %08h %08h %s, which it never held",
                   entry[0], entry[1], entry[2], entry[3], when));
endtask

// Check 2 after a frame pair sent around the end of the clear sweep. The errored frame comes
// first and may be dropped with the sweep, so its counters read the model's value or zero,
// alike in both kinds; everything else reads the model's value.
task automatic check_sweep_pair(output bit taken);
  logic [31:0] data;
  logic [15:0] addr;
  int counted;
  int dropped;
  counted = 0;
  dropped = 0;
  for (int i = 0; i < TABLE_WORDS && expect_mem[i][55:48] != 8'hFF; i++)
    if (expect_mem[i][55:48] == 2) begin
      addr = expect_mem[i][47:32];
      read_reg(addr, data);
      if (counter_addr(addr) && addr[6] && data == 32'h0)
        dropped++;
      else if (data != expect_mem[i][31:0])
        fail($sformatf("check 2: %04h reads %08h, model %08h", addr, data, expect_mem[i][31:0]));
      else if (counter_addr(addr) && addr[6])
        counted++;
    end
  if (counted == 0 && dropped == 0)
    fail("check 2 has no errored counters");
  if (counted != 0 && dropped != 0)
    fail($sformatf("the errored frame counted in %0d counters and not in %0d", counted, dropped));
  taken = (counted != 0);
endtask

task automatic test_errored();
  logic [15:0] base;
  real frame_period;
  real address_lead;
  real write_lead;
  real play_time;
  real eof_capture;
  real start;
  real offset;
  real earliest;
  real write_end;
  real sweep_end;
  real lowest;
  real highest;
  int eof_offset;
  int frame;
  int steps;
  int taken_steps;
  bit taken;
  bit done;
  watchdog_ns = 4.0e6;
  frame_period = FRAME_HALFWORDS * RX_PERIOD;
  address_lead = CS_LEAD + 23.0 * 2.0 * SCLK_HALF;
  write_lead = CS_LEAD + 55.0 * 2.0 * SCLK_HALF;
  for (int i = 0; i < ALLOWED_WORDS; i++)
    allowed_mem[i] = '1;
  $readmemh({case_prefix, "allowed.hex"}, allowed_mem);
  base = ADDR_FLOWS + 16'(allowed_mem[0][127:96] * 4);

  // errored misses on valid and invalid entries, errored hits, a good miss after an errored
  // miss, and the ID register
  bring_up();
  apply_config(0);
  play_wait(0);
  core_cycles(100);
  run_check(0);

  // Back-to-back minimum frames, good at even positions and errored at odd ones. Each snapshot
  // read ends its address one core cycle later after the capture of an errored EOF, so that
  // over the run the copy is taken in every cycle of the errored update.
  done = 1'b0;
  steps = 0;
  fork
    begin
      play_wait(1);
      done = 1'b1;
    end
    begin
      wait (playing);
      play_time = $realtime;
      while (!done && steps < SNAPSHOT_STEPS) begin
        offset = (steps - DECODE_EDGES) * core_period;
        earliest = ($realtime > cs_rise_time + CS_HIGH_MIN) ? $realtime : cs_rise_time + CS_HIGH_MIN;
        frame = 1;
        start = play_time - RX_HOLD + 2.0 * frame_period + offset - address_lead;
        while (start < earliest) begin
          frame += 2;
          start += 2.0 * frame_period;
        end
        #(start - $realtime);
        if (done)
          break;
        check_flow_snapshot(base, $sformatf("with its address ending %0.1f ns after the EOF of frame %0d",
                                            offset, frame));
        steps++;
      end
    end
  join
  note($sformatf("%0d snapshot reads stepped around errored updates", steps));
  if (steps < SNAPSHOT_STEPS)
    fail($sformatf("the alternation ended after %0d of %0d snapshot steps", steps, SNAPSHOT_STEPS));
  core_cycles(100);
  run_check(1);
  check_latency(1'b0);

  // An errored frame, then a good one of the same flow, sent a word later at each step around
  // the end of the clear sweep; the steps must straddle the first word taken after it.
  taken_steps = 0;
  for (int step = 0; step < SWEEP_END_STEPS; step++) begin
    monitor_reset();
    write_end = last_commit_time;
    sweep_end = write_end + (SWEEP_CYCLES + DECODE_EDGES) * core_period;
    #(sweep_end + (step - SWEEP_END_STEPS / 2) * 2.0 * RX_PERIOD - $realtime);
    play_wait(2);
    core_cycles(100);
    check_sweep_pair(taken);
    taken_steps += int'(taken);
  end
  note($sformatf("sweep end steps: %0d of %0d took the errored frame", taken_steps, SWEEP_END_STEPS));
  if (taken_steps == 0 || taken_steps == SWEEP_END_STEPS)
    fail("the errored frame never straddled the end of the clear sweep");

  // A monitor reset decoded in each core cycle from just before the errored EOF to past its
  // update. The segment leads with idles long enough for the whole write to fit before the EOF.
  eof_offset = last_eof_offset(3);
  lowest = 1.0e9;
  highest = -1.0e9;
  for (int step = 0; step < MID_UPDATE_STEPS; step++) begin
    #(CS_HIGH_MIN);
    play(3);
    eof_capture = $realtime - RX_HOLD + (eof_offset + 1) * RX_PERIOD;
    offset = (step + 1) * core_period;
    #(eof_capture + offset - DECODE_EDGES * core_period - write_lead - $realtime);
    monitor_reset();
    offset = last_commit_time + DECODE_EDGES * core_period - eof_capture;
    lowest = (offset < lowest) ? offset : lowest;
    highest = (offset > highest) ? offset : highest;
    stop_segment();
    wait_ready();
    play_wait(4);
    core_cycles(100);
    run_check(3);
  end
  note($sformatf("monitor resets decoded from %0.1f to %0.1f ns after the errored EOF", lowest, highest));

  // rst_n in each core cycle of the update of an errored miss
  for (int step = 0; step < MID_UPDATE_STEPS / 2; step++) begin
    play(3);
    eof_capture = $realtime - RX_HOLD + (eof_offset + 1) * RX_PERIOD;
    #(eof_capture + (step + 5) * core_period - $realtime);
    chip_reset(CHIP_RESET_MIN);
    stop_segment();
    if (step % 2 == 0)
      spi_wake();
    wait_ready();
    apply_config(0);
    play_wait(4);
    core_cycles(100);
    run_check(3);
  end
  expect_reg(ADDR_ID, STATUS_OK, REVISION_ID);
endtask

// TERM CONTROL WRITE
// Half-word offset of an SOF in a segment, from its first half-word, counting SOFs from 0.
// An EOF that starts with 0xB5 would be counted too.
function automatic int sof_offset(int number, int occurrence = 0);
  int seen;
  seen = 0;
  for (int i = segment_first[number]; i <= segment_last[number]; i++)
    if (stream_mem[i][17:0] == {2'b10, 16'hBCB5}) begin
      if (seen == occurrence)
        return i - segment_first[number];
      seen++;
    end
  return -1;
endfunction

// Reads every address of a check that the model made twice, as check with the old value of the
// term written during the frame and check + 1 with the new one. Each register may read either,
// but the frame must count wholly with one of them.
task automatic run_either_check(int check);
  logic [31:0] data;
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [15:0] addr;
  bit old_whole;
  bit new_whole;
  int count;
  int neither;
  string outcome;
  old_whole = 1'b1;
  new_whole = 1'b1;
  count = 0;
  neither = 0;
  for (int i = 0; i < TABLE_WORDS && expect_mem[i][55:48] != 8'hFF; i++)
    if (expect_mem[i][55:48] == check) begin
      addr = expect_mem[i][47:32];
      old_value = expect_mem[i][31:0];
      new_value = expected_value(check + 1, addr);
      read_reg(addr, data);
      old_whole &= (data == old_value);
      new_whole &= (data == new_value);
      if (data != old_value && data != new_value) begin
        neither++;
        fail($sformatf("check %0d: %04h reads %08h, model %08h with the old value, %08h with the new",
                       check, addr, data, old_value, new_value));
      end
      count++;
    end
  if (count == 0)
    fail($sformatf("check %0d has no entries", check));
  else if (neither == 0 && !old_whole && !new_whole)
    fail($sformatf("check %0d: the frame counted partly with the old value and partly with the new", check));
  if (old_whole && new_whole)
    outcome = "old and new value agree";
  else if (old_whole)
    outcome = "counted with the old value";
  else if (new_whole)
    outcome = "counted with the new value";
  else
    outcome = "counted with neither value";
  note($sformatf("check %0d: %0d registers, %0d misses, %s", check, count, neither, outcome));
endtask

// Plays a segment and lands the single write of a configuration block while the given content
// word of the segment's frame is on rxd, then reads the check made with the old value and the
// one after it made with the new value. The segment leads with idles long enough for the write
// to start before its SOF.
task automatic frame_with_write(input int number, input int block, input int check, input int content_word);
  logic [15:0] addr;
  logic [31:0] data;
  real target;
  int first_eof;
  addr = 16'h0;
  data = 32'h0;
  for (int i = 0; i < TABLE_WORDS && config_mem[i][55:48] != 8'hFF; i++)
    if (config_mem[i][55:48] == block) begin
      addr = config_mem[i][47:32];
      data = config_mem[i][31:0];
    end
  if (addr == 16'h0)
    fail($sformatf("configuration block %0d is empty", block));

  first_eof = eof_count;
  fork
    play_wait(number);
    begin
      wait (playing);
      target = $realtime + (sof_offset(number) + 2 * content_word + 3) * RX_PERIOD;
      #(target - (CS_LEAD + 55.0 * 2.0 * SCLK_HALF) - $realtime);
      spi_write(addr, data);
      if (eof_count != first_eof || last_commit_time - target > RX_PERIOD || target - last_commit_time > RX_PERIOD)
        fail($sformatf("the write to %04h ended at %0.3f ns, not with content word %0d of segment %0d at %0.3f ns",
                       addr, last_commit_time, content_word, number, target));
    end
  join
  expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_OK});
  expect_reg(addr, STATUS_OK, data);
  core_cycles(100);
  run_either_check(check);
endtask

// Each frame holds 57 content words and is matched with the TERM_CONTROL value in force at its
// SOF or with the one written during it, never with a mix of the two. The spi run plays these
// frames as segments 3 to 7, with configuration blocks 4 to 9 and checks 3 to 12.
task automatic term_control_writes();
  apply_config(4);

  // term 5 at offset 2 disabled, then offset 6 enabled: neither value matches
  frame_with_write(3, 5, 3, 24);
  expect_reg(16'h1185, STATUS_OK, 32'h0);

  // term 7 at offset 40, then offset 2: both values match
  frame_with_write(4, 6, 5, 20);
  expect_reg(16'h1087, STATUS_OK, 32'h1);

  // term 9 loses AND-with-next and moves past its hit at offset 3: neither value matches
  frame_with_write(5, 7, 7, 24);
  expect_reg(16'h1009, STATUS_OK, 32'h0);

  // AND-with-next set and cleared, with term 12 and term 14 never hit
  frame_with_write(6, 8, 9, 24);
  frame_with_write(7, 9, 11, 24);
endtask

// Every term is set by one configuration block to a value that counts each frame, and then
// rewritten by the next block inside frame n of the segment, in the order of its writes, to a
// value that counts nothing. The writes land on the given content word, before the term's
// compare, and run back to back. The check holds the counts with the values in force at each
// SOF, and a term whose offset, enable or AND-with-next bit follows the write loses its frame.
task automatic term_control_sweep(input int number, input int setup, input int block, input int check,
                                  input int content_word);
  logic [15:0] addrs [$];
  logic [31:0] values [$];
  real start;
  real target;
  real lead;
  int first_eof;
  apply_config(setup);
  for (int i = 0; i < TABLE_WORDS && config_mem[i][55:48] != 8'hFF; i++)
    if (config_mem[i][55:48] == block) begin
      addrs.push_back(config_mem[i][47:32]);
      values.push_back(config_mem[i][31:0]);
    end
  if (addrs.size() != TERMS)
    fail($sformatf("configuration block %0d holds %0d writes, expected %0d", block, addrs.size(), TERMS));

  first_eof = eof_count;
  fork
    play_wait(number);
    begin
      wait (playing);
      start = $realtime;
      foreach (addrs[n]) begin
        if (sof_offset(number, n) < 0) begin
          fail($sformatf("segment %0d has no SOF %0d", number, n));
          break;
        end
        target = start + (sof_offset(number, n) + 2 * content_word + 3) * RX_PERIOD;
        lead = target - (CS_LEAD + 55.0 * 2.0 * SCLK_HALF) - $realtime;
        if (lead < 0.0) begin
          fail($sformatf("the write to %04h starts %0.3f ns late for SOF %0d", addrs[n], -lead, n));
          break;
        end
        #(lead);
        spi_write(addrs[n], values[n]);
        if (eof_count != first_eof + n || last_commit_time - target > RX_PERIOD ||
            target - last_commit_time > RX_PERIOD)
          fail($sformatf("the write to %04h ended at %0.3f ns, not with content word %0d of frame %0d at %0.3f ns",
                         addrs[n], last_commit_time, content_word, n, target));
      end
    end
  join
  expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_OK});
  core_cycles(100);
  run_check(check);
endtask

// CORE CLOCK STOPPED
// rst_n rises while core_clk is stopped, so the core stays in reset until the clock starts.
// Every command sent meanwhile is refused. A read answers NOT_READY with data 0, and a write
// changes nothing and leaves LAST_WRITE at 0x00 once the core runs.
task automatic check_refused(input string sent, input logic [15:0] addr, input logic [31:0] expected);
  logic [31:0] data;
  read_reg(addr, data);
  if (data != expected)
    fail($sformatf("%04h reads %08h after %s with the core in reset, expected %08h", addr, data, sent, expected));
endtask

task automatic core_clock_stopped();
  logic [7:0] status;
  logic [31:0] data;
  string sent [3] = '{"one write", "two writes", "an ID read and two writes"};
  for (int commands = 0; commands < 3; commands++) begin
    stop_core_clock();
    chip_reset(CHIP_RESET_MIN);
    #(1000.0);
    if (commands == 2) begin
      spi_read(OP_READ, ADDR_ID, status, data);
      if (status != STATUS_NOT_READY || data != 32'h0)
        fail($sformatf("ID read with the core in reset gave %02h/%08h, expected %02h/0",
                       status, data, STATUS_NOT_READY));
    end
    spi_write(ADDR_TERMS + 16'h0001, 32'hA500_0001);
    if (commands != 0)
      spi_write(ADDR_TERMS + 16'h0005, 32'hA500_0002);
    #(2000.0);
    core_clock_on = 1'b1;

    // after the clear sweep
    core_cycles(530);
    expect_reg(ADDR_STATUS, STATUS_OK, 32'h1, 32'h1);
    check_refused(sent[commands], ADDR_TERMS + 16'h0001, 32'h0);
    check_refused(sent[commands], ADDR_TERMS + 16'h0005, 32'h0);
    check_refused(sent[commands], ADDR_LAST_WRITE, 32'h0);

    // a write once the core runs
    spi_write(ADDR_TERMS + 16'h0001, 32'hA500_0001);
    expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_OK});
    expect_reg(ADDR_TERMS + 16'h0001, STATUS_OK, 32'hA500_0001);
    expect_reg(ADDR_TERMS + 16'h0005, STATUS_OK, 32'h0);
  end
  expect_reg(ADDR_ID, STATUS_OK, REVISION_ID);
endtask
