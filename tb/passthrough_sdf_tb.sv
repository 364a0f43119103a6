`timescale 1ns/1ps

module passthrough_sdf_tb;

  // TIMING
  localparam real RX_PERIOD = 18.8235;
  localparam real RX_SETUP = 3.0;                // rxd valid before rxclk rises at the pins
  localparam real RX_HOLD = 1.5;                 // rxd held after rxclk rises at the pins
  localparam real TX_SETUP = 3.0;                // txd valid before txclk rises at the pins
  localparam real TX_HOLD = 1.5;                 // txd held after txclk rises at the pins
  localparam real CORE_HALF = 8.3333 / 2.0;
  localparam real RESET_NS = 200.0;
  localparam int LANES = 18;
  localparam int EXPECTED_EDGES = 2;             // capture edge k, launch edge k + 2
  localparam int LATEST_EDGES = 6;
  localparam int DATA_START = 16;                // first rxclk edge with random data
  localparam int CHECK_START = 24;               // first captured half-word that is checked
  localparam int STREAM_WORDS = 65536;

  // PINS
  logic rxclk = 1'b0;
  wire [15:0] rxd;
  wire [1:0] rxk;
  wire txclk;
  wire [15:0] txd;
  wire [1:0] txk;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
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

  // STREAM
  // stream[k] is the half-word that rxclk rising edge k captures, {rxk, rxd}, and
  // stream_mode[k] the timing of its change at the pins.
  logic [LANES-1:0] stream [STREAM_WORDS];
  int stream_mode [STREAM_WORDS];
  real rise_time [STREAM_WORDS];
  real fall_time [STREAM_WORDS];
  int rise_count = -1;
  int fall_count = -1;

  // RUN SETTINGS
  // The four receive timings run one after another, each for +words half-words: every lane
  // changes 1.5 ns after rxclk rises (early), 3.0 ns before it rises (late), midway
  // between (middle), or at one of these three chosen per lane and cycle (mixed).
  localparam int MODES = 4;
  string sdf_file;
  string corner;
  int words = 500;
  int seed = 1;
  int random_state;

  initial begin
    if (!$value$plusargs("corner=%s", corner)) corner = "none";
    void'($value$plusargs("words=%d", words));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    if (words < 1 || DATA_START + CHECK_START + MODES * words + 8 > STREAM_WORDS) begin
      $display("PASSTHROUGH FAIL: %0d words a mode do not fit the stream memory", words);
      $finish;
    end
    for (int k = 0; k < STREAM_WORDS; k++) begin
      stream[k] = k >= DATA_START ? random_word() : '0;
      stream_mode[k] = k >= CHECK_START ? (k - CHECK_START) / words : 2;
      if (stream_mode[k] >= MODES) stream_mode[k] = MODES - 1;
    end
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end else begin
      sdf_file = "none";
    end
  end

  function automatic logic [47:0] mode_name(input int mode);
    case (mode)
      0: return "early";
      1: return "late";
      2: return "middle";
      default: return "mixed";
    endcase
  endfunction

  // STREAM CONTENT
  function automatic logic [7:0] k_character(input int pick);
    case (pick % 12)
      0, 1, 2, 3, 4: return 8'hBC;               // K28.5, the comma
      5: return 8'h1C;
      6: return 8'h3C;
      7: return 8'h7C;
      8: return 8'hF7;
      9: return 8'hFB;
      10: return 8'hFD;
      default: return 8'hFE;
    endcase
  endfunction

  // Random bytes, and about one byte in four a K character with its flag set.
  function automatic logic [LANES-1:0] random_word();
    logic [15:0] data;
    logic [1:0] flags;
    data = $random(random_state);
    flags = 2'b00;
    for (int half = 0; half < 2; half++) begin
      if (($random(random_state) & 3) == 0) begin
        flags[half] = 1'b1;
        data[half*8 +: 8] = k_character($unsigned($random(random_state)));
      end
    end
    return {flags, data};
  endfunction

  // CLOCKS
  // Edges are placed from absolute times, so the period does not drift with rounding.
  initial begin
    #(1.0);
    forever begin
      rxclk = 1'b1;
      rise_count++;
      rise_time[rise_count] = $realtime;
      #(RX_PERIOD / 2.0);
      rxclk = 1'b0;
      fall_count++;
      fall_time[fall_count] = $realtime;
      #(rise_time[rise_count] + RX_PERIOD - $realtime);
    end
  end

  // The core clock stays low unless +core_clock is given. The pass-through does not depend on
  // it, and a running core makes the timed gate-level run many times slower.
  initial begin
    if ($test$plusargs("core_clock")) begin
      forever #(CORE_HALF) core_clk = !core_clk;
    end
  end

  // RESET
  // rst_n rises midway between two rxclk edges, well away from either.
  initial begin
    rst_n = 1'b0;
    #(RESET_NS + RX_PERIOD / 4.0);
    rst_n = 1'b1;
  end

  // RECEIVE PINS
  // The half-word for edge k + 1 replaces that of edge k once per period, at a time after
  // edge k that its mode sets for each lane.
  function automatic real change_offset(input int mode);
    int pick;
    case (mode)
      0: return RX_HOLD;
      1: return RX_PERIOD - RX_SETUP;
      2: return (RX_HOLD + RX_PERIOD - RX_SETUP) / 2.0;
      default: begin
        pick = $unsigned($random(random_state)) % 3;
        if (pick == 0) return RX_HOLD;
        if (pick == 1) return RX_PERIOD - RX_SETUP;
        return RX_HOLD + (RX_PERIOD - RX_SETUP - RX_HOLD) * ($unsigned($random(random_state)) % 1001) / 1000.0;
      end
    endcase
  endfunction

  logic [LANES-1:0] lane_pins = '0;
  assign rxd = lane_pins[15:0];
  assign rxk = lane_pins[17:16];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_drive
    always @(posedge rxclk) begin
      int next;
      real offset;
      next = rise_count + 1;
      offset = change_offset(stream_mode[next]);
      #(offset);
      lane_pins[lane] = stream[next][lane];
    end
  end

  // TRANSMIT PINS
  int checked = 0;
  int checked_in_mode [MODES];
  bit checking = 1'b0;
  int errors = 0;
  int mismatches [LANES][LATEST_EDGES + 1];
  real last_rise = -1.0;
  real last_change [LANES];
  bit changed [LANES];
  int changes [LANES];
  real before_margin [LANES];                    // txclk edge minus 3.0 ns minus the last change
  real after_margin [LANES];                     // change minus the previous txclk edge minus 1.5 ns
  real txclk_delay_min = 1.0e9;                  // txclk rise at the pin after rxclk falls at the pin
  real txclk_delay_max = -1.0e9;
  logic previous_txclk = 1'bx;

  initial begin
    for (int mode = 0; mode < MODES; mode++) begin
      checked_in_mode[mode] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      before_margin[lane] = 1.0e9;
      after_margin[lane] = 1.0e9;
      changed[lane] = 1'b0;
      changes[lane] = 0;
      for (int edges = 0; edges <= LATEST_EDGES; edges++) begin
        mismatches[lane][edges] = 0;
      end
    end
  end

  // A packed name, since Icarus returns no string from a function.
  function automatic logic [63:0] lane_name(input int lane);
    logic [63:0] name;
    if (lane < 16) begin
      $sformat(name, "txd[%0d]", lane);
    end else begin
      $sformat(name, "txk[%0d]", lane - 16);
    end
    return name;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("PASSTHROUGH ERROR at %0.3f ns: %s", $realtime, what);
    end
  endtask

  // Each rising txclk at the pin samples the pins. Its rxclk falling edge is the latest one
  // at the pins, which holds while the txclk delay stays under one period.
  always @(txclk) begin
    logic [LANES-1:0] sample;
    real now;
    int edge_index;
    now = $realtime;
    sample = {txk, txd};
    if (previous_txclk === 1'b0 && txclk === 1'b1 && fall_count >= 0) begin
      edge_index = fall_count;
      if (edge_index - EXPECTED_EDGES >= CHECK_START) begin
        checking = 1'b1;
      end
      if (checking) begin
        if (now - fall_time[edge_index] < txclk_delay_min) txclk_delay_min = now - fall_time[edge_index];
        if (now - fall_time[edge_index] > txclk_delay_max) txclk_delay_max = now - fall_time[edge_index];
        if ($isunknown(sample)) begin
          fail($sformatf("transmit pins txk %b txd %b", txk, txd));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          for (int edges = 0; edges <= LATEST_EDGES; edges++) begin
            if (sample[lane] !== stream[edge_index - edges][lane]) begin
              mismatches[lane][edges]++;
            end
          end
          if (changed[lane] && now - TX_SETUP - last_change[lane] < before_margin[lane]) begin
            before_margin[lane] = now - TX_SETUP - last_change[lane];
          end
          changed[lane] = 1'b0;
        end
        checked++;
        checked_in_mode[stream_mode[edge_index - EXPECTED_EDGES]]++;
        if (checked >= MODES * words) begin
          finish_run();
        end
      end
      last_rise = now;
    end else if (txclk !== 1'b0 && txclk !== 1'b1 && checking) begin
      fail($sformatf("txclk %b", txclk));
    end
    previous_txclk = txclk;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_watch
    wire pin;
    if (lane < 16) begin : g_data
      assign pin = txd[lane];
    end else begin : g_flag
      assign pin = txk[lane - 16];
    end

    always @(pin) begin
      if (checking) begin
        changes[lane]++;
        last_change[lane] = $realtime;
        changed[lane] = 1'b1;
        if ($realtime - last_rise - TX_HOLD < after_margin[lane]) begin
          after_margin[lane] = $realtime - last_rise - TX_HOLD;
        end
      end
    end
  end

  // RESULTS
  task automatic finish_run();
    int lane_edges [LANES];
    int worst_before;
    int worst_after;
    bit same_latency;
    same_latency = 1'b1;
    worst_before = 0;
    worst_after = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_edges[lane] = -1;
      for (int edges = 0; edges <= LATEST_EDGES; edges++) begin
        if (mismatches[lane][edges] == 0) begin
          if (lane_edges[lane] >= 0) begin
            fail($sformatf("lane %0s matches at %0d and %0d edges", lane_name(lane), lane_edges[lane], edges));
          end
          lane_edges[lane] = edges;
        end
      end
      if (lane_edges[lane] < 0) begin
        fail($sformatf("lane %0s matches at no latency, %0d of %0d words differ at %0d.5 cycles",
                       lane_name(lane), mismatches[lane][EXPECTED_EDGES], checked, EXPECTED_EDGES));
      end else if (lane_edges[lane] != EXPECTED_EDGES) begin
        fail($sformatf("lane %0s latency %0d.5 rxclk cycles, not %0d.5", lane_name(lane), lane_edges[lane],
                       EXPECTED_EDGES));
      end
      if (changes[lane] == 0) begin
        fail($sformatf("lane %0s never changed", lane_name(lane)));
      end
      if (before_margin[lane] < before_margin[worst_before]) worst_before = lane;
      if (after_margin[lane] < after_margin[worst_after]) worst_after = lane;
      if (before_margin[lane] < 0.0) begin
        fail($sformatf("lane %0s changes %0.3f ns inside the window before txclk", lane_name(lane),
                       -before_margin[lane]));
      end
      if (after_margin[lane] < 0.0) begin
        fail($sformatf("lane %0s changes %0.3f ns inside the window after txclk", lane_name(lane),
                       -after_margin[lane]));
      end
    end

    $display("PASSTHROUGH corner %s seed %0d core clock %0s sdf %s", corner, seed,
             $test$plusargs("core_clock") ? "running" : "held low", sdf_file);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("PASSTHROUGH lane %-7s latency %0d.5 cycles  changes %5d  before %6.3f ns  after %6.3f ns",
               lane_name(lane), lane_edges[lane], changes[lane], before_margin[lane], after_margin[lane]);
    end
    $display("PASSTHROUGH words %0d", checked);
    for (int mode = 0; mode < MODES; mode++) begin
      $display("PASSTHROUGH words %0s %0d", mode_name(mode), checked_in_mode[mode]);
      if (checked_in_mode[mode] == 0) begin
        fail($sformatf("no word checked with %0s receive timing", mode_name(mode)));
      end
    end
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_edges[lane] != lane_edges[0]) same_latency = 1'b0;
    end
    if (same_latency && lane_edges[0] >= 0) begin
      $display("PASSTHROUGH latency %0d.5 rxclk cycles from the capturing rxclk edge to the sampling txclk edge",
               lane_edges[0]);
    end else begin
      $display("PASSTHROUGH latency differs between lanes");
    end
    $display("PASSTHROUGH txclk after rxclk falls %0.3f to %0.3f ns, pin to pin %0.3f to %0.3f ns",
             txclk_delay_min, txclk_delay_max, (lane_edges[0] + 0.5) * RX_PERIOD + txclk_delay_min,
             (lane_edges[0] + 0.5) * RX_PERIOD + txclk_delay_max);
    $display("PASSTHROUGH margin before txclk %0.3f ns (%0s), after txclk %0.3f ns (%0s)",
             before_margin[worst_before], lane_name(worst_before), after_margin[worst_after], lane_name(worst_after));
    if (errors == 0 && checked > 0) begin
      $display("PASSTHROUGH PASS");
    end else begin
      $display("PASSTHROUGH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // TIMEOUT
  initial begin
    #(RESET_NS + (DATA_START + CHECK_START + 64) * RX_PERIOD);
    while (1) begin
      #(RX_PERIOD * 1000.0);
      if ($realtime > RESET_NS + (DATA_START + CHECK_START + MODES * words + 64) * RX_PERIOD) begin
        $display("PASSTHROUGH FAIL: %0d of %0d words checked at %0.1f ns", checked, MODES * words, $realtime);
        $finish;
      end
    end
  end

endmodule
