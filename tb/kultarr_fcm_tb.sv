`timescale 1ns/1ps

module kultarr_fcm_tb;
  import fcm_pkg::*;

  // TIMING
  localparam real RX_PERIOD = 18.8235;
  localparam real RX_HOLD = 1.5;                 // rxd changes at the end of its hold window
  localparam real SCLK_HALF = 25.0;
  localparam real CS_LEAD = 30.0;                // cs_n falling to the first sclk edge
  localparam real CS_HIGH_MIN = 50.0;
  localparam real CHIP_RESET_MIN = 100.0;
  localparam int SWEEP_CYCLES = 512;
  localparam int CORE_RELEASE_EDGES = 2;         // core reset synchronizer
  localparam int DECODE_EDGES = 4;               // sclk edge ending a command to the core edge that decodes it
  localparam int READY_EDGE = CORE_RELEASE_EDGES + SWEEP_CYCLES + 1;
  localparam int LATENCY_LIMIT = 38;
  localparam int FRAME_HALFWORDS = 18;
  localparam int OVERFLOW_FRAMES = 60;           // minimum frames of the overflow segment
  localparam int SNAPSHOT_STEPS = 16;            // flow snapshot phases around an errored update
  localparam int SWEEP_END_STEPS = 12;           // word steps across the end of the clear sweep
  localparam int MID_UPDATE_STEPS = 16;          // reset phases around an errored update
  localparam logic [31:0] SHIFT_PATTERN = 32'h3C5A_A5C3;  // last term write before the shift
  localparam logic [31:0] REVISION_ID = 32'h4643_4D03;    // ID register of silicon revision 3

  // MEMORY SIZES
  localparam int STREAM_WORDS = 65536;
  localparam int TABLE_WORDS = 8192;
  localparam int ALLOWED_WORDS = 1024;

  // PINS
  logic rxclk = 1'b0;
  logic [15:0] rxd = 16'h0;
  logic [1:0] rxk = 2'b0;
  wire txclk;
  wire [15:0] txd;
  wire [1:0] txk;
  logic core_clk = 1'b0;
  logic rst_n;
  logic sclk = 1'b0;
  logic cs_n = 1'b1;
  logic mosi = 1'b0;
  wire miso;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire [3:0] scan_out;

  kultarr_fcm dut (
    .rxclk(rxclk),
    .rxd(rxd),
    .rxk(rxk),
    .txclk(txclk),
    .txd(txd),
    .txk(txk),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .sclk(sclk),
    .cs_n(cs_n),
    .mosi(mosi),
    .miso(miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_prefix = "";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  real core_period = 8.3333;
  real core_high = 4.1667;
  real core_low = 4.1666;
  real rx_high = 9.412;
  real rx_low = 9.4115;
  real core_phase = 0.0;
  real rx_phase = 0.0;
  real mosi_delay = 10.0;
  real watchdog_ns = 2.0e6;
  bit settings_done = 1'b0;
  int errors = 0;
  bit finished = 1'b0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(next_random() % 10000) / 10000.0;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL: %s at %0.3f ns (%s)", message, $realtime, test_name);
  endtask

  task automatic note(string message);
    $display("BENCH NOTE: %s at %0.3f ns", message, $realtime);
  endtask

  // CLOCKS
  // Each clock starts at a phase drawn from the seed, and core_clk runs up to 0.2% off its
  // nominal period, so the three domains drift against each other during a run.
  initial begin
    real period_arg;
    real drift;
    if ($value$plusargs("period_ns=%f", period_arg))
      core_period = period_arg;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    rst_n = (test_name == "reset_lengths");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0001 + 32'h55);
    repeat (4) void'(next_random());
    drift = random_real(-0.002, 0.002);
    core_high = core_period * (1.0 + drift) / 2.0;
    core_low = core_period * (1.0 + drift) - core_high;
    rx_high = RX_PERIOD / 2.0;
    rx_low = RX_PERIOD - rx_high;
    mosi_delay = random_real(5.0, 20.0);
    core_phase = random_real(0.0, 8.0);
    rx_phase = random_real(0.0, 18.0);
    // runt_carry plays no case segment of its own and loads the runts tables
    case_prefix = $sformatf("tests/cases/terms%0d/%s_", TERMS, (test_name == "runt_carry") ? "runts" : test_name);
    $display("BENCH NOTE: test %s seed %0d TERMS %0d core period %0.4f ns mosi delay %0.1f ns",
             test_name, seed, TERMS, core_high + core_low, mosi_delay);
    settings_done = 1'b1;
  end

  // Clearing core_clock_on stops core_clk low once its current cycle has ended.
  bit core_clock_on = 1'b1;

  initial begin
    wait (settings_done);
    #(core_phase);
    forever begin
      wait (core_clock_on);
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  initial begin
    wait (settings_done);
    #(rx_phase);
    forever begin
      rxclk = 1'b1;
      #(rx_high);
      rxclk = 1'b0;
      #(rx_low);
    end
  end

  // LINK RATE
  // A stress run may clock the link faster than its own rate. The pass-through latency in ns
  // is then judged only on half-words captured after the link is back at its own period.
  bit link_nominal = 1'b1;
  real nominal_since = 0.0;

  task automatic set_link_period(real period);
    @(negedge rxclk);
    rx_high = period / 2.0;
    rx_low = period - rx_high;
    link_nominal = (period == RX_PERIOD);
    nominal_since = $realtime + RX_PERIOD;
  endtask

  // RESET TRACKING
  bit reset_acted = 1'b0;
  real reset_fall_time = 0.0;
  real reset_rise_time = 0.0;
  int valid_from_edge = 32'h7FFF_FFFF;
  int rx_edge = 0;

  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    valid_from_edge = 32'h7FFF_FFFF;
  end

  always @(posedge rst_n) begin
    if ($realtime - reset_fall_time >= CHIP_RESET_MIN - 0.001)
      reset_acted = 1'b1;
    reset_rise_time = $realtime;
    valid_from_edge = rx_edge + 3;
  end

  // STREAM PLAYER
  logic [23:0] stream_mem [0:STREAM_WORDS-1];
  int segment_first [0:255];
  int segment_last [0:255];
  int segment_count = 0;
  int play_index = -1;
  int play_start = 0;
  int play_end = 0;
  int start_request = -1;
  bit abort_request = 1'b0;
  bit playing = 1'b0;
  bit idle_second = 1'b0;
  real burst_from = 0.0;             // SOFs in place of idles, by capture time
  real burst_until = 0.0;
  bit burst_word = 1'b0;
  logic [1:0] burst_class = 2'd0;    // class index of the SOFs of a burst
  int burst_sofs [0:3] = '{0, 0, 0, 0};
  int eof_count = 0;
  real eof_time = 0.0;
  logic [17:0] sent_value [0:15];
  real sent_time [0:15];

  // SOFc1, SOFi2, SOFi3 and SOFf, bytes 1 and 0
  logic [15:0] sof_code [0:3] = '{16'h1717, 16'h5555, 16'h5656, 16'h5858};

  task automatic load_stream();
    int index;
    for (int i = 0; i < STREAM_WORDS; i++)
      stream_mem[i] = 24'hF00000;
    $readmemh({case_prefix, "stream.hex"}, stream_mem);
    index = 0;
    segment_count = 0;
    while (index < STREAM_WORDS && stream_mem[index][23:20] != 4'hF) begin
      if (stream_mem[index][23:20] == 4'h1) begin
        segment_first[segment_count] = index + 1;
        if (segment_count > 0)
          segment_last[segment_count - 1] = index - 1;
        segment_count++;
      end
      index++;
    end
    if (segment_count > 0)
      segment_last[segment_count - 1] = index - 1;
    if (segment_count == 0)
      fail({"no segments in ", case_prefix, "stream.hex"});
  endtask

  always @(posedge rxclk) begin
    rx_edge++;
    sent_value[rx_edge % 16] = {rxk, rxd};
    sent_time[rx_edge % 16] = $realtime;
    #(RX_HOLD);

    if (play_index >= 0 && abort_request && (play_index - play_start) % 2 == 0) begin
      play_index = -1;
      abort_request = 1'b0;
      playing = 1'b0;
    end
    if (play_index < 0 && start_request >= 0 && !idle_second) begin
      play_start = segment_first[start_request];
      play_end = segment_last[start_request];
      play_index = play_start;
      start_request = -1;
      playing = 1'b1;
    end

    if (play_index >= 0) begin
      {rxk, rxd} = stream_mem[play_index][17:0];
      if (stream_mem[play_index][19]) begin
        eof_count++;
        eof_time = $realtime;
      end
      play_index++;
      // A stop asked for after the last word began is dropped here, or it would cut the next
      // segment after its first word.
      if (play_index > play_end) begin
        play_index = -1;
        playing = 1'b0;
        abort_request = 1'b0;
      end
    end else begin
      // the second half of a word driven now is captured two rxclk edges after the last one
      if (!idle_second)
        burst_word = $realtime > burst_from &&
                     $realtime - RX_HOLD + 2.0 * (rx_high + rx_low) < burst_until;
      if (burst_word && idle_second) begin
        {rxk, rxd} = {2'b00, sof_code[burst_class]};
        burst_sofs[burst_class]++;
      end else if (burst_word)
        {rxk, rxd} = {2'b10, 16'hBCB5};
      else
        {rxk, rxd} = idle_second ? {2'b00, 16'hB5B5} : {2'b10, 16'hBC95};
      idle_second = !idle_second;
    end
  end

  task automatic play(int number);
    if (number >= segment_count) begin
      fail($sformatf("segment %0d is missing", number));
      return;
    end
    start_request = number;
    wait (playing);
  endtask

  task automatic play_wait(int number);
    play(number);
    wait (!playing);
  endtask

  task automatic stop_segment();
    if (!playing)
      return;
    abort_request = 1'b1;
    wait (!playing);
  endtask

  // PASS-THROUGH CHECK
  // Every half-word is held against each latency of m + 0.5 rxclk cycles (m = 0 to 3); a
  // latency that ever disagrees is dropped, and exactly one must survive the run.
  bit [3:0] latency_candidates = 4'hF;
  real latency_min [0:3];
  real latency_max [0:3];
  int passthrough_checked = 0;
  int reset_low_checked = 0;

  initial
    for (int m = 0; m < 4; m++) begin
      latency_min[m] = 1.0e9;
      latency_max[m] = 0.0;
    end

  always @(posedge txclk) begin
    int source;
    logic [17:0] seen;
    bit [3:0] previous;
    seen = {txk, txd};
    previous = latency_candidates;
    if (reset_acted && rst_n) begin
      for (int m = 0; m < 4; m++) begin
        source = rx_edge - m;
        if (source >= valid_from_edge && source > 0) begin
          if (sent_value[source % 16] !== seen) begin
            latency_candidates[m] = 1'b0;
            if (m == 2)
              fail($sformatf("txd/txk %05h at txclk, expected %05h captured at %0.3f ns",
                             seen, sent_value[source % 16], sent_time[source % 16]));
          end else if (latency_candidates[m] && link_nominal && sent_time[source % 16] >= nominal_since) begin
            latency_min[m] = ($realtime - sent_time[source % 16] < latency_min[m]) ?
                             $realtime - sent_time[source % 16] : latency_min[m];
            latency_max[m] = ($realtime - sent_time[source % 16] > latency_max[m]) ?
                             $realtime - sent_time[source % 16] : latency_max[m];
          end
        end
      end
      if (rx_edge - 2 >= valid_from_edge)
        passthrough_checked++;
      if (previous != 0 && latency_candidates == 0)
        fail($sformatf("txd/txk %05h at txclk matches no constant latency", seen));
    end
  end

  always @(posedge rxclk)
    if (reset_acted && !rst_n && $realtime - reset_fall_time > 1.0) begin
      reset_low_checked++;
      if (txd !== 16'h0 || txk !== 2'b0)
        fail($sformatf("txd/txk %05h during rst_n, expected low", {txk, txd}));
    end

  task automatic report_passthrough();
    int survivors;
    int m;
    survivors = 0;
    m = -1;
    for (int i = 0; i < 4; i++)
      if (latency_candidates[i]) begin
        survivors++;
        m = i;
      end
    if (passthrough_checked < 100)
      fail($sformatf("only %0d half-words reached the pass-through check", passthrough_checked));
    else if (survivors != 1)
      fail($sformatf("pass-through latency is not constant (%0d candidates left)", survivors));
    else begin
      if (latency_max[m] - latency_min[m] > 0.002)
        fail($sformatf("pass-through latency varies from %0.3f to %0.3f ns", latency_min[m], latency_max[m]));
      if (latency_max[m] > 4.0 * RX_PERIOD)
        fail($sformatf("pass-through latency %0.3f ns exceeds 4 rxclk cycles", latency_max[m]));
      if (m != 2)
        fail($sformatf("pass-through latency is %0d.5 rxclk cycles, the interface gives 2.5", m));
      $display("FIGURE passthrough_latency_ns %0.3f", latency_max[m]);
      $display("FIGURE passthrough_latency_cycles %0d.5", m);
      $display("FIGURE passthrough_halfwords %0d", passthrough_checked);
      note($sformatf("%0d rxclk edges checked with txd and txk low during rst_n", reset_low_checked));
    end
  endtask

  // SPI HOST
  bit spi_busy = 1'b0;
  real cs_rise_time = -1.0e6;
  real last_commit_time = 0.0;       // last rising sclk edge of the latest transfer

  // Sends bits of data_out MSB first with the given number of rising edges. A late_cs of zero
  // or more raises cs_n that many ns after the last rising edge, while sclk is still high.
  task automatic spi_transfer(input int bits, input logic [79:0] data_out, input int edges,
                              input real late_cs, output logic [79:0] data_in);
    real wait_time;
    wait (!spi_busy);
    spi_busy = 1'b1;
    wait_time = cs_rise_time + CS_HIGH_MIN - $realtime;
    if (wait_time > 0.0)
      #(wait_time);
    data_in = '0;
    cs_n = 1'b0;
    mosi = data_out[bits - 1];
    #(CS_LEAD);
    for (int i = 0; i < edges; i++) begin
      sclk = 1'b1;
      data_in = {data_in[78:0], miso};
      if (reset_acted && miso === 1'bz)
        fail($sformatf("miso high impedance at sclk edge %0d with cs_n low", i + 1));
      if (i == edges - 1 && late_cs >= 0.0) begin
        last_commit_time = $realtime;
        #(late_cs);
        cs_n = 1'b1;
        cs_rise_time = $realtime;
        #(SCLK_HALF - late_cs);
        sclk = 1'b0;
      end else begin
        last_commit_time = $realtime;
        #(mosi_delay);
        if (i + 1 < bits)
          mosi = data_out[bits - 2 - i];
        #(SCLK_HALF - mosi_delay);
        sclk = 1'b0;
        if (i == edges - 1) begin
          #(5.0);
          cs_n = 1'b1;
          cs_rise_time = $realtime;
        end else
          #(SCLK_HALF);
      end
    end
    if (edges == 0) begin
      #(SCLK_HALF);
      cs_n = 1'b1;
      cs_rise_time = $realtime;
    end
    mosi = 1'b0;
    spi_busy = 1'b0;
  endtask

  // time of the rising sclk edge that samples the last address bit
  int sclk_rises = 0;
  real address_end_time = 0.0;

  always @(negedge cs_n)
    sclk_rises = 0;

  always @(posedge sclk)
    if (!cs_n) begin
      sclk_rises++;
      if (sclk_rises == 24)
        address_end_time = $realtime;
    end

  task automatic spi_write(input logic [15:0] addr, input logic [31:0] data,
                           input int edges = 56, input real late_cs = -1.0);
    logic [79:0] returned;
    spi_transfer(56, {24'h0, OP_WRITE, addr, data}, edges, late_cs, returned);
    if (edges == 56 && returned[55:0] != 56'h0)
      fail($sformatf("write to %04h returned %014h on miso, expected zeros", addr, returned[55:0]));
  endtask

  task automatic spi_read(input logic [7:0] opcode, input logic [15:0] addr,
                          output logic [7:0] status, output logic [31:0] data, input int edges = 72);
    logic [79:0] returned;
    spi_transfer(72, {8'h0, opcode, addr, 48'h0}, edges, -1.0, returned);
    status = returned[39:32];
    data = returned[31:0];
  endtask

  // A short transfer, cut before its opcode ends, that clocks the SPI reset synchronizer.
  task automatic spi_wake();
    logic [79:0] returned;
    spi_transfer(8, 80'h0, 6, -1.0, returned);
  endtask

  always @(posedge core_clk)
    if (reset_acted && cs_n && $realtime - cs_rise_time > 1.0 && miso !== 1'bz)
      fail($sformatf("miso is %b while cs_n is high", miso));

  // SCAN PORTS
  // With test_mode low the scan outputs must stay low whatever the scan inputs do. One run
  // toggles scan_in (scan_en stays low) to show it.
  bit scan_toggle = 1'b0;

  always @(posedge core_clk)
    if (scan_toggle)
      scan_in <= 4'(next_random());

  always @(posedge core_clk)
    if (reset_acted && !test_mode && scan_out !== 4'h0)
      fail($sformatf("scan_out is %h with test_mode low", scan_out));

  // REGISTER ACCESS
  int unsigned cleared [int];        // sum of committed read-and-clear values by address

  function automatic bit counter_addr(logic [15:0] addr);
    return addr >= ADDR_COUNTERS && addr < ADDR_COUNTERS + 16'h0400;
  endfunction

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    logic [7:0] status;
    spi_read(OP_READ, addr, status, data);
    if (status != STATUS_OK)
      fail($sformatf("read of %04h gave status %02h, expected %02h", addr, status, STATUS_OK));
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [7:0] status_expected,
                            input logic [31:0] data_expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [7:0] status;
    logic [31:0] data;
    spi_read(OP_READ, addr, status, data);
    if (status != status_expected || (data & mask) != (data_expected & mask))
      fail($sformatf("read of %04h gave %02h/%08h, expected %02h/%08h (mask %08h)",
                     addr, status, data, status_expected, data_expected, mask));
  endtask

  // Read and clear. The value is added to the address's sum only when the chip should
  // subtract it: status OK and a transfer that reached its last data bit.
  task automatic read_clear(input logic [15:0] addr, output logic [7:0] status,
                            output logic [31:0] value, input int edges = 72);
    spi_read(OP_READ_CLEAR, addr, status, value, edges);
    if (status == STATUS_OK && edges == 72 && counter_addr(addr))
      cleared[addr] = cleared.exists(addr) ? cleared[addr] + value : value;
    if (edges == 72 && status != STATUS_OK && value != 32'h0)
      fail($sformatf("read and clear of %04h refused with %02h but returned %08h", addr, status, value));
  endtask

  task automatic wait_ready(input real limit_ns = 12000.0);
    logic [31:0] data;
    real start;
    start = $realtime;
    forever begin
      read_reg(ADDR_STATUS, data);
      if (data[0])
        break;
      if ($realtime - start > limit_ns) begin
        fail("STATUS.READY never set after reset");
        break;
      end
    end
  endtask

  // CASE TABLES
  logic [55:0] config_mem [0:TABLE_WORDS-1];
  logic [55:0] expect_mem [0:TABLE_WORDS-1];
  logic [127:0] allowed_mem [0:ALLOWED_WORDS-1];

  task automatic load_tables();
    for (int i = 0; i < TABLE_WORDS; i++) begin
      config_mem[i] = {8'hFF, 48'h0};
      expect_mem[i] = {8'hFF, 48'h0};
    end
    $readmemh({case_prefix, "config.hex"}, config_mem);
    $readmemh({case_prefix, "expect.hex"}, expect_mem);
    if (expect_mem[0][55:48] == 8'hFF)
      fail({"no expected results in ", case_prefix, "expect.hex"});
  endtask

  task automatic apply_config(int block);
    int count;
    count = 0;
    for (int i = 0; i < TABLE_WORDS && config_mem[i][55:48] != 8'hFF; i++)
      if (config_mem[i][55:48] == block) begin
        spi_write(config_mem[i][47:32], config_mem[i][31:0]);
        count++;
      end
    if (count == 0)
      fail($sformatf("configuration block %0d is empty", block));
    expect_reg(ADDR_LAST_WRITE, STATUS_OK, {24'h0, STATUS_OK});
  endtask

  task automatic verify_config(int block);
    for (int i = 0; i < TABLE_WORDS && config_mem[i][55:48] != 8'hFF; i++)
      if (config_mem[i][55:48] == block)
        expect_reg(config_mem[i][47:32], STATUS_OK, config_mem[i][31:0]);
  endtask

  // Reads every address of one check and compares it with the model, adding back what
  // read-and-clear took from counters.
  task automatic run_check(int check);
    logic [31:0] data;
    logic [31:0] total;
    logic [15:0] addr;
    int count;
    int misses;
    count = 0;
    misses = 0;
    for (int i = 0; i < TABLE_WORDS && expect_mem[i][55:48] != 8'hFF; i++)
      if (expect_mem[i][55:48] == check) begin
        addr = expect_mem[i][47:32];
        read_reg(addr, data);
        total = data + (cleared.exists(addr) ? cleared[addr] : 32'h0);
        if (total != expect_mem[i][31:0]) begin
          misses++;
          fail($sformatf("check %0d: %04h reads %08h (+%08h cleared), model %08h",
                         check, addr, data, total - data, expect_mem[i][31:0]));
        end
        count++;
      end
    if (count == 0)
      fail($sformatf("check %0d has no entries", check));
    note($sformatf("check %0d: %0d registers, %0d misses", check, count, misses));
  endtask

  function automatic logic [31:0] expected_value(int check, logic [15:0] addr);
    for (int i = 0; i < TABLE_WORDS && expect_mem[i][55:48] != 8'hFF; i++)
      if (expect_mem[i][55:48] == check && expect_mem[i][47:32] == addr)
        return expect_mem[i][31:0];
    $display("BENCH FAIL: no expected value for %04h in check %0d", addr, check);
    errors++;
    return 32'h0;
  endfunction

  // RESETS
  task automatic chip_reset(input real length_ns = 200.0);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    cleared.delete();
  endtask

  task automatic monitor_reset();
    spi_write(ADDR_CONTROL, 32'h1);
    cleared.delete();
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic stop_core_clock();
    core_clock_on = 1'b0;
    #(core_high + core_low + 1.0);
  endtask

  // Reset and check what a fresh chip returns before its clear sweep ends, with no wake-up
  // transfer first. Its NOT_READY answer is also the response registers' reset value, so the
  // resets and reset_lengths runs prove that the first transfer is decoded.
  task automatic bring_up();
    logic [7:0] status;
    logic [31:0] data;
    chip_reset(CHIP_RESET_MIN + random_real(0.0, 150.0));
    spi_read(OP_READ, ADDR_COUNTERS, status, data);
    if (status != STATUS_NOT_READY || data != 0)
      fail($sformatf("counter read during the clear sweep gave %02h/%08h, expected %02h/0",
                     status, data, STATUS_NOT_READY));
    expect_reg(ADDR_ID, STATUS_OK, REVISION_ID);
    expect_reg(ADDR_LAST_WRITE, STATUS_OK, 32'h0);
    expect_reg(ADDR_TERM_COUNT, STATUS_OK, TERMS);
    wait_ready();
    expect_reg(ADDR_STATUS, STATUS_OK, 32'h3, 32'h7);
  endtask

  // COUNTER PRESET
  // Set by the bench top kultarr_fcm_preset_tb, which alone may reach inside the design.
  bit runt_preset_request = 1'b0;
  bit runt_preset_done = 1'b0;
  logic [3:0][31:0] runt_preset = '0;

  task automatic check_latency(bit print);
    logic [31:0] latency;
    read_reg(ADDR_MAX_LATENCY, latency);
    if (print)
      $display("FIGURE count_latency_cycles %0d", latency);
    if (latency > LATENCY_LIMIT)
      fail($sformatf("MAX_LATENCY %0d exceeds %0d core cycles", latency, LATENCY_LIMIT));
    if (latency == 0)
      fail("MAX_LATENCY is 0 after counted frames");
  endtask

  `include "kultarr_fcm_tests.svh"

  // RUN CONTROL
  initial begin
    #(0.1);
    load_stream();
    load_tables();
    case (test_name)
      "workload": test_workload();
      "frames": test_frames();
      "flows": test_flows();
      "forwarding": test_forwarding();
      "spi": test_spi();
      "resets": test_resets();
      "reset_lengths": test_reset_lengths();
      "runts": test_runts();
      "errored": test_errored();
      "runt_carry": test_runt_carry();
      default: fail({"unknown test ", test_name});
    endcase
    report_passthrough();
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    while (!finished && $realtime < watchdog_ns)
      #(1000.0);
    if (!finished) begin
      $display("BENCH FAIL: watchdog at %0.0f ns in %s", $realtime, test_name);
      $finish;
    end
  end

endmodule
