`timescale 1ns / 1ps

module fcm_xcheck_tb;

  localparam real RXCLK_HALF = 18.8235 / 2.0;
  localparam real CORE_HALF = 8.3333 / 2.0;
  localparam real SCLK_HALF = 25.0;
  localparam real RESET_NS = 200.0;
  localparam real TIMEOUT_NS = 80000.0;

  logic        rxclk;
  logic [15:0] rxd;
  logic [1:0]  rxk;
  wire         txclk;
  wire  [15:0] txd;
  wire  [1:0]  txk;
  logic        core_clk;
  logic        rst_n;
  logic        sclk;
  logic        cs_n;
  logic        mosi;
  wire         miso;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;

  int errors = 0;
  int checks = 0;
  bit out_of_reset = 1'b0;

  kultarr_fcm dut (
    .rxclk     (rxclk),
    .rxd       (rxd),
    .rxk       (rxk),
    .txclk     (txclk),
    .txd       (txd),
    .txk       (txk),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .sclk      (sclk),
    .cs_n      (cs_n),
    .mosi      (mosi),
    .miso      (miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // POWER-UP
  // Every input starts unknown and takes its level 1 ns later, so that the asynchronous
  // clears (rst_n, and cs_n for the SPI transfer state) see a real edge.
  initial begin
    #1.0;
    rxclk = 1'b0;
    rxd = 16'h0000;
    rxk = 2'b00;
    core_clk = 1'b0;
    rst_n = 1'b0;
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0000;
  end

  // CLOCKS
  always #(RXCLK_HALF) rxclk = !rxclk;
  always #(CORE_HALF) core_clk = !core_clk;

  // RECEIVE STREAM
  // Idle ordered sets (K28.5 D21.4 D21.5 D21.5), so that the aligner locks and the
  // core sees words outside any frame.
  bit phase = 1'b0;
  always @(posedge rxclk) begin
    #(RXCLK_HALF / 2.0);
    phase <= !phase;
    if (!phase) begin
      rxd <= 16'hBC95;
      rxk <= 2'b10;
    end else begin
      rxd <= 16'hB5B5;
      rxk <= 2'b00;
    end
  end

  function automatic bit unknown(input logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("XCHECK ERROR at %0.1f ns: %s", $realtime, what);
    end
  endtask

  // OUTPUT MONITORS
  // The transmit pins are sampled once a period, a quarter period after rxclk falls.
  always @(negedge rxclk) begin
    #(RXCLK_HALF / 2.0);
    if (out_of_reset) begin
      checks++;
      if (unknown({txclk, txd, txk})) begin
        fail($sformatf("transmit pins txclk %b txd %b txk %b", txclk, txd, txk));
      end
    end
  end

  always @(posedge core_clk) begin
    if (out_of_reset) begin
      checks++;
      if (unknown(scan_out)) begin
        fail($sformatf("scan_out %b", scan_out));
      end
      if (cs_n === 1'b1 && miso !== 1'bz) begin
        fail($sformatf("miso %b while cs_n is high", miso));
      end
    end
  end

  // SPI HOST
  // Mode 0: mosi is set while sclk is low, miso is sampled on the rising edge.
  task automatic transfer(input int bits, input logic [71:0] send, output logic [71:0] received);
    received = '0;
    cs_n = 1'b0;
    #(SCLK_HALF);
    for (int i = bits - 1; i >= 0; i--) begin
      mosi = send[i];
      #(SCLK_HALF);
      checks++;
      if (miso === 1'bx || miso === 1'bz) begin
        fail($sformatf("miso %b at bit %0d of a transfer", miso, bits - 1 - i));
      end
      received[i] = miso;
      sclk = 1'b1;
      #(SCLK_HALF);
      sclk = 1'b0;
    end
    #(SCLK_HALF);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(3.0 * SCLK_HALF);
  endtask

  task automatic read_register(input logic [15:0] address, input string name,
                               output logic [7:0] status, output logic [31:0] data);
    logic [71:0] received;
    transfer(72, {8'h03, address, 8'h00, 40'h0}, received);
    status = received[39:32];
    data = received[31:0];
    $display("XCHECK read %-14s 0x%04h status %h data %h", name, address, status, data);
    if (unknown({status, data})) begin
      fail($sformatf("%s reads status %b data %b", name, status, data));
    end
  endtask

  // SEQUENCE
  logic [7:0]  status;
  logic [31:0] data;
  logic [31:0] chip_id;                    // +chip_id=HEX, the revision's ID

  initial begin
    if (!$value$plusargs("chip_id=%h", chip_id)) begin
      chip_id = 32'h4643_4D01;
    end
  end

  initial begin
    #(RESET_NS / 2.0);
    checks++;
    if (unknown({txd, txk, scan_out})) begin
      fail($sformatf("outputs in reset txd %b txk %b scan_out %b", txd, txk, scan_out));
    end
    #(RESET_NS / 2.0);
    rst_n = 1'b1;
    #(4.0 * 18.8235);
    out_of_reset = 1'b1;

    // Control state read during the clear sweep, which refuses the counter access
    read_register(16'h1000, "COUNTER0", status, data);
    read_register(16'h0000, "ID", status, data);
    if (status !== 8'h80 || data !== chip_id) begin
      fail($sformatf("ID reads status %h data %h", status, data));
    end
    read_register(16'h0002, "STATUS", status, data);
    read_register(16'h0001, "CONTROL", status, data);
    read_register(16'h0003, "LAST_WRITE", status, data);
    read_register(16'h0004, "TERM_COUNT", status, data);
    read_register(16'h0005, "MAX_LATENCY", status, data);
    read_register(16'h0010, "RUNTS0", status, data);
    read_register(16'h0014, "OVERFLOW", status, data);
    read_register(16'h0100, "TERM_CONTROL0", status, data);

    // Wait for READY, then read the memories through the counter and flow space
    for (int poll = 0; poll < 4; poll++) begin
      read_register(16'h0002, "STATUS", status, data);
      if (data[0] === 1'b1) begin
        break;
      end
    end
    if (data[0] !== 1'b1) begin
      fail("STATUS.READY never rose after the clear sweep");
    end
    read_register(16'h1000, "COUNTER0", status, data);
    read_register(16'h4000, "FLOW_TAG0", status, data);
    read_register(16'h4003, "FLOW_WORDS0", status, data);

    $display("XCHECK %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $display("XCHECK FAIL: time-out at %0.1f ns", $realtime);
    $finish;
  end

endmodule
