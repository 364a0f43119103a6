// Mode-0 SPI slave that turns each transfer into one request for the core.
module fcm_spi_slave
  import fcm_pkg::*;
(
  input  logic        sclk,
  input  logic        rst_n,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        miso_enable,
  output logic        req_toggle,
  output logic [1:0]  req_kind,
  output logic [15:0] req_addr,
  output logic [31:0] req_data,
  input  logic [7:0]  rsp_status,
  input  logic [31:0] rsp_data,
  input  logic        core_running
);

  // Rising edge that samples the last bit of each phase
  localparam logic [6:0] OPCODE_END = 7'd8;
  localparam logic [6:0] ADDRESS_END = 7'd24;
  localparam logic [6:0] DUMMY_END = 7'd32;
  localparam logic [6:0] WRITE_END = 7'd56;
  localparam logic [6:0] READ_END = 7'd72;

  // The first transfer after rst_n sees out_of_reset_q low on its first
  // three edges (two for the reset synchronizer, one for the flop itself).
  // Only a later edge that sees it low means rst_n came during the transfer.
  localparam logic [6:0] RESET_RELEASE_EDGES = 7'd3;

  logic [6:0]  bit_count_q;            // rising edges seen, saturates at READ_END
  logic [30:0] shift_q;
  logic [7:0]  opcode_q;
  logic [15:0] address_q;
  logic        spoiled_q;              // rst_n seen during this transfer
  logic        out_of_reset_q;
  logic [39:0] response_q;
  logic        miso_q;
  logic        selected;
  logic [7:0]  opcode;
  logic [15:0] address;
  logic        is_write;
  logic        is_read;
  logic        is_read_clear;
  logic        issue_write;
  logic        issue_read;
  logic        issue_commit;

  assign selected = !cs_n;

  // TRANSFER STATE
  // cs_n high clears this group asynchronously, and rst_n does not touch it.
  // A reset here would hold the bit counter through the first two edges of
  // the first transfer after rst_n, while the reset synchronizer releases,
  // and misalign that command.
  always_ff @(posedge sclk or negedge selected) begin
    if (!selected) begin
      bit_count_q <= '0;
      shift_q <= '0;
      spoiled_q <= 1'b0;
    end else begin
      if (bit_count_q != READ_END) begin
        bit_count_q <= bit_count_q + 1'b1;
      end
      shift_q <= {shift_q[29:0], mosi};
      if (!out_of_reset_q && bit_count_q >= RESET_RELEASE_EDGES) begin
        spoiled_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset_q <= 1'b0;
    end else begin
      out_of_reset_q <= 1'b1;
    end
  end

  assign opcode = {shift_q[6:0], mosi};
  assign address = {shift_q[14:0], mosi};

  always_ff @(posedge sclk or negedge selected) begin
    if (!selected) begin
      opcode_q <= '0;
      address_q <= '0;
    end else begin
      if (bit_count_q == OPCODE_END - 1'b1) begin
        opcode_q <= opcode;
      end
      if (bit_count_q == ADDRESS_END - 1'b1) begin
        address_q <= address;
      end
    end
  end

  // COMMAND DECODE
  assign is_write = opcode_q == OP_WRITE;
  assign is_read = opcode_q == OP_READ;
  assign is_read_clear = opcode_q == OP_READ_CLEAR;

  // A command is refused while the core is held in reset. The bridge then
  // answers NOT_READY from its reset state, and no request is left over.
  assign issue_read = !spoiled_q && core_running && (is_read || is_read_clear)
                   && bit_count_q == ADDRESS_END - 1'b1;
  assign issue_write = !spoiled_q && core_running && is_write && bit_count_q == WRITE_END - 1'b1;
  assign issue_commit = !spoiled_q && core_running && is_read_clear && bit_count_q == READ_END - 1'b1;

  // REQUEST REGISTERS
  // Only rst_n clears these, so a request survives cs_n rising right after
  // the edge that completed it.
  always_ff @(posedge sclk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_kind <= REQ_WRITE;
      req_addr <= '0;
      req_data <= '0;
    end else if (issue_read) begin
      req_toggle <= !req_toggle;
      req_kind <= is_read_clear ? REQ_READ_CLEAR : REQ_READ;
      req_addr <= address;
    end else if (issue_write) begin
      req_toggle <= !req_toggle;
      req_kind <= REQ_WRITE;
      req_addr <= address_q;
      req_data <= {shift_q[30:0], mosi};
    end else if (issue_commit) begin
      req_toggle <= !req_toggle;
      req_kind <= REQ_COMMIT;
      req_addr <= address_q;
    end
  end

  // MISO
  // The response is static in the core by the end of the dummy byte. It is
  // loaded on the rising edge that samples the last dummy bit, and each bit
  // goes out through one falling-edge flop.
  always_ff @(posedge sclk or negedge selected) begin
    if (!selected) begin
      response_q <= '0;
    end else if (bit_count_q == DUMMY_END - 1'b1 && (is_read || is_read_clear)) begin
      response_q <= {rsp_status, rsp_data};
    end else begin
      response_q <= {response_q[38:0], 1'b0};
    end
  end

  always_ff @(negedge sclk or negedge selected) begin
    if (!selected) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= response_q[39];
    end
  end

  assign miso = miso_q;
  assign miso_enable = selected;

endmodule
