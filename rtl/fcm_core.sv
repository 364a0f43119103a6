// All logic of the monitor, between the pad ring and the three clock domains.
module fcm_core
  import fcm_pkg::*;
(
  input  logic        rxclk,
  input  logic [15:0] rxd,
  input  logic [1:0]  rxk,
  output logic        txclk,
  output logic [15:0] txd,
  output logic [1:0]  txk,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        miso_enable,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // RESETS
  logic rx_rst_n;
  logic core_rst_n;
  logic spi_rst_n;

  fcm_reset_sync u_rx_reset_sync (
    .clk       (rxclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_n)
  );

  fcm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  fcm_reset_sync u_spi_reset_sync (
    .clk       (sclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (spi_rst_n)
  );

  // RECEIVE AND PASS-THROUGH
  logic [15:0] rxd_q;
  logic [1:0]  rxk_q;

  fcm_rx_capture u_rx_capture (
    .rxclk   (rxclk),
    .rst_n   (rx_rst_n),
    .rxd_pad (rxd),
    .rxk_pad (rxk),
    .rxd_q   (rxd_q),
    .rxk_q   (rxk_q)
  );

  fcm_passthrough u_passthrough (
    .rxclk (rxclk),
    .rst_n (rx_rst_n),
    .rxd_q (rxd_q),
    .rxk_q (rxk_q),
    .txd   (txd),
    .txk   (txk),
    .txclk (txclk)
  );

  // ALIGNMENT AND FIFO
  logic        core_ready;
  logic        core_ready_rx;
  logic        aligned;
  logic        aligned_core;
  logic        wr_en;
  logic [31:0] wr_word;
  logic [3:0]  wr_k;
  logic        wr_realign;
  logic        rd_valid;
  logic [36:0] rd_data;
  logic        core_ready_q;

  // core_ready is decoded from the sweep and monitor-reset state, so it is
  // registered before it crosses to keep decode glitches out of the synchronizer.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_ready;
    end
  end

  fcm_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk   (rxclk),
    .rst_n (rx_rst_n),
    .d     (core_ready_q),
    .q     (core_ready_rx)
  );

  fcm_rx_align u_rx_align (
    .rxclk      (rxclk),
    .rst_n      (rx_rst_n),
    .rxd_q      (rxd_q),
    .rxk_q      (rxk_q),
    .enable     (core_ready_rx),
    .wr_en      (wr_en),
    .wr_word    (wr_word),
    .wr_k       (wr_k),
    .wr_realign (wr_realign),
    .aligned    (aligned)
  );

  fcm_async_fifo u_fifo (
    .wr_clk   (rxclk),
    .wr_rst_n (rx_rst_n),
    .wr_en    (wr_en),
    .wr_data  ({wr_realign, wr_k, wr_word}),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  fcm_sync #(
    .WIDTH (1)
  ) u_aligned_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (aligned),
    .q     (aligned_core)
  );

  // PARSER
  logic                   monitor_reset;
  logic                   frame_start;
  logic                   content_valid;
  logic [31:0]            content_word;
  logic [5:0]             content_index;
  logic                   result_valid;
  logic [2:0]             result_set;
  logic [1:0]             result_class;
  logic [LENGTH_BITS-1:0] result_length;
  logic [23:0]            result_destination;
  logic [23:0]            result_source;
  logic                   runt_valid;
  logic [1:0]             runt_class;
  logic                   in_frame;

  fcm_parser u_parser (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .monitor_reset      (monitor_reset),
    .core_ready         (core_ready),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .frame_start        (frame_start),
    .content_valid      (content_valid),
    .content_word       (content_word),
    .content_index      (content_index),
    .result_valid       (result_valid),
    .result_set         (result_set),
    .result_class       (result_class),
    .result_length      (result_length),
    .result_destination (result_destination),
    .result_source      (result_source),
    .runt_valid         (runt_valid),
    .runt_class         (runt_class),
    .in_frame           (in_frame)
  );

  // MATCHER
  logic             term_write;
  logic [5:0]       term_index;
  logic [1:0]       term_word;
  logic [31:0]      term_data;
  logic [5:0]       term_read_index;
  logic [1:0]       term_read_word;
  logic [31:0]      term_read_data;
  logic [TERMS-1:0] rules;

  fcm_matcher u_matcher (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .monitor_reset (monitor_reset),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .content_valid (content_valid),
    .content_word  (content_word),
    .content_index (content_index),
    .term_write    (term_write),
    .term_index    (term_index),
    .term_word     (term_word),
    .term_data     (term_data),
    .read_index    (term_read_index),
    .read_word     (term_read_word),
    .read_data     (term_read_data),
    .rules         (rules)
  );

  // COUNTER ENGINE
  logic [7:0]       timestamp;
  logic             flow_retire;
  logic [7:0]       flow_retire_stamp;
  logic             op_valid;
  logic             op_subtract;
  logic             op_kind;
  logic [2:0]       op_set;
  logic [5:0]       op_rule;
  logic [31:0]      op_value;
  logic             op_accept;
  logic             op_read_valid;
  logic [31:0]      op_read_data;
  logic             clear_active;
  logic [8:0]       clear_index;
  logic [3:0][31:0] runt_count;
  logic [31:0]      overflow_count;
  logic [7:0]       max_latency;

  fcm_counter_engine u_counter_engine (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .monitor_reset     (monitor_reset),
    .result_valid      (result_valid),
    .result_rules      (rules),
    .result_set        (result_set),
    .result_length     (result_length),
    .runt_valid        (runt_valid),
    .runt_class        (runt_class),
    .timestamp         (timestamp),
    .flow_retire       (flow_retire),
    .flow_retire_stamp (flow_retire_stamp),
    .op_valid          (op_valid),
    .op_subtract       (op_subtract),
    .op_kind           (op_kind),
    .op_set            (op_set),
    .op_rule           (op_rule),
    .op_value          (op_value),
    .op_accept         (op_accept),
    .op_read_valid     (op_read_valid),
    .op_read_data      (op_read_data),
    .clear_active      (clear_active),
    .clear_index       (clear_index),
    .core_ready        (core_ready),
    .runt_count        (runt_count),
    .overflow_count    (overflow_count),
    .max_latency       (max_latency)
  );

  // FLOW TABLE
  logic        flow_read_start;
  logic [8:0]  flow_entry;
  logic [1:0]  flow_word;
  logic        flow_read_done;
  logic [31:0] flow_read_data;

  fcm_flow_table u_flow_table (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .monitor_reset       (monitor_reset),
    .clear_active        (clear_active),
    .clear_index         (clear_index),
    .request_valid       (result_valid),
    .request_class       (result_class),
    .request_errored     (result_set[0]),
    .request_destination (result_destination),
    .request_source      (result_source),
    .request_length      (result_length),
    .request_stamp       (timestamp),
    .retire              (flow_retire),
    .retire_stamp        (flow_retire_stamp),
    .read_start          (flow_read_start),
    .read_entry          (flow_entry),
    .read_word           (flow_word),
    .read_done           (flow_read_done),
    .read_data           (flow_read_data)
  );

  // SPI
  logic        req_toggle;
  logic [1:0]  req_kind;
  logic [15:0] req_addr;
  logic [31:0] req_data;
  logic [7:0]  rsp_status;
  logic [31:0] rsp_data;

  // The SPI port refuses commands while the core is held in reset, so that
  // none is left waiting behind a stopped core_clk.
  logic core_running_q;
  logic core_running_spi;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running_q <= 1'b0;
    end else begin
      core_running_q <= 1'b1;
    end
  end

  fcm_sync #(
    .WIDTH (1)
  ) u_running_sync (
    .clk   (sclk),
    .rst_n (spi_rst_n),
    .d     (core_running_q),
    .q     (core_running_spi)
  );

  fcm_spi_slave u_spi_slave (
    .sclk        (sclk),
    .rst_n       (spi_rst_n),
    .cs_n        (cs_n),
    .mosi        (mosi),
    .miso        (miso),
    .miso_enable (miso_enable),
    .req_toggle  (req_toggle),
    .req_kind    (req_kind),
    .req_addr    (req_addr),
    .req_data    (req_data),
    .rsp_status  (rsp_status),
    .rsp_data    (rsp_data),
    .core_running (core_running_spi)
  );

  fcm_spi_bridge u_spi_bridge (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .req_toggle      (req_toggle),
    .req_kind        (req_kind),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .rsp_status      (rsp_status),
    .rsp_data        (rsp_data),
    .monitor_reset   (monitor_reset),
    .core_ready      (core_ready),
    .aligned         (aligned_core),
    .in_frame        (in_frame),
    .term_write      (term_write),
    .term_index      (term_index),
    .term_word       (term_word),
    .term_data       (term_data),
    .term_read_index (term_read_index),
    .term_read_word  (term_read_word),
    .term_read_data  (term_read_data),
    .op_valid        (op_valid),
    .op_subtract     (op_subtract),
    .op_kind         (op_kind),
    .op_set          (op_set),
    .op_rule         (op_rule),
    .op_value        (op_value),
    .op_accept       (op_accept),
    .op_read_valid   (op_read_valid),
    .op_read_data    (op_read_data),
    .flow_read_start (flow_read_start),
    .flow_entry      (flow_entry),
    .flow_word       (flow_word),
    .flow_read_done  (flow_read_done),
    .flow_read_data  (flow_read_data),
    .runt_count      (runt_count),
    .overflow_count  (overflow_count),
    .max_latency     (max_latency)
  );

  // SCAN PORTS
  // The flow inserts chain i between scan_in[i] and this gate.
  assign scan_out = {4{test_mode}} & scan_in;

endmodule
