module csr_block #(
  parameter int NUM_TAGS = 64
) (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,

  // AXI4-Lite slave
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_irq,

  // to the core, levels and one-ctrl_clk-cycle pulses
  output logic        control_enable,
  output logic [33:0] pending_offset_line,
  output logic [33:0] pending_data_line,
  output logic        commit,
  output logic [4:1]  status_clear,

  // from the core, read directly since the clocks are synchronous
  input  logic        status_idle,
  input  logic [4:1]  status_events,
  input  logic [31:0] batches,
  input  logic [31:0] rows
);

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CAPABILITY = 10'h001;
  localparam logic [9:0] CONTROL = 10'h002;
  localparam logic [9:0] STATUS = 10'h003;
  localparam logic [9:0] IRQ_ENABLE = 10'h004;
  localparam logic [9:0] OFFSET_BASE_LO = 10'h005;
  localparam logic [9:0] OFFSET_BASE_HI = 10'h006;
  localparam logic [9:0] DATA_BASE_LO = 10'h007;
  localparam logic [9:0] DATA_BASE_HI = 10'h008;
  localparam logic [9:0] COMMIT = 10'h009;
  localparam logic [9:0] BATCHES = 10'h00A;
  localparam logic [9:0] ROWS = 10'h00B;

  localparam logic [31:0] BLOCK_ID = 32'h4745_0100;
  localparam logic [31:0] CAPABILITY_VALUE = {4'd0, 12'd1024, 8'd128, 8'(NUM_TAGS)};

  logic [9:0] write_word;
  logic [9:0] read_word;
  logic [31:0] strobe_mask;
  logic write_waiting;
  logic write_fire;
  logic read_waiting;
  logic read_fire;
  logic [4:1] irq_enable;
  logic [31:0] read_value;

  assign write_word = csr_awaddr[11:2];
  assign read_word = csr_araddr[11:2];

  always_comb
    for (int i = 0; i < 4; i++)
      strobe_mask[8*i +: 8] = {8{csr_wstrb[i]}};

  // write channel
  // Address and data are taken together one cycle after both valids are
  // seen, because the port budgets leave no room for a path from valid to ready.
  assign write_waiting = csr_awvalid && csr_wvalid && !csr_awready;
  assign write_fire = csr_awvalid && csr_wvalid && csr_awready;

  always_ff @(posedge ctrl_clk)
    if (ctrl_rst)
      csr_awready <= 1'b0;
    else
      csr_awready <= write_waiting && !csr_bvalid;

  assign csr_wready = csr_awready;

  always_ff @(posedge ctrl_clk)
    if (ctrl_rst)
      csr_bvalid <= 1'b0;
    else if (write_fire)
      csr_bvalid <= 1'b1;
    else if (csr_bready)
      csr_bvalid <= 1'b0;

  assign csr_bresp = 2'b00;

  // read channel
  // a read waits for a write that can be taken in the same cycle, so that the
  // write is done first; a write held by its response does not hold reads
  assign read_waiting = csr_arvalid && !csr_arready && !csr_rvalid;
  assign read_fire = csr_arvalid && csr_arready;

  always_ff @(posedge ctrl_clk)
    if (ctrl_rst)
      csr_arready <= 1'b0;
    else
      csr_arready <= read_waiting && !(write_waiting && !csr_bvalid);

  always_ff @(posedge ctrl_clk)
    if (ctrl_rst)
      csr_rvalid <= 1'b0;
    else if (read_fire)
      csr_rvalid <= 1'b1;
    else if (csr_rready)
      csr_rvalid <= 1'b0;

  always_ff @(posedge ctrl_clk)
    if (ctrl_rst)
      csr_rdata <= '0;
    else if (read_fire)
      csr_rdata <= read_value;

  assign csr_rresp = 2'b00;

  // writable registers
  always_ff @(posedge ctrl_clk)
    if (ctrl_rst) begin
      control_enable <= 1'b0;
      irq_enable <= '0;
      pending_offset_line <= '0;
      pending_data_line <= '0;
    end else if (write_fire) begin
      if (write_word == CONTROL && csr_wstrb[0])
        control_enable <= csr_wdata[0];
      if (write_word == IRQ_ENABLE && csr_wstrb[0])
        irq_enable <= csr_wdata[4:1];
      if (write_word == OFFSET_BASE_LO)
        pending_offset_line[25:0] <= (pending_offset_line[25:0] & ~strobe_mask[31:6]) | (csr_wdata[31:6] & strobe_mask[31:6]);
      if (write_word == OFFSET_BASE_HI && csr_wstrb[0])
        pending_offset_line[33:26] <= csr_wdata[7:0];
      if (write_word == DATA_BASE_LO)
        pending_data_line[25:0] <= (pending_data_line[25:0] & ~strobe_mask[31:6]) | (csr_wdata[31:6] & strobe_mask[31:6]);
      if (write_word == DATA_BASE_HI && csr_wstrb[0])
        pending_data_line[33:26] <= csr_wdata[7:0];
    end

  // pulses to the core
  always_ff @(posedge ctrl_clk)
    if (ctrl_rst) begin
      commit <= 1'b0;
      status_clear <= '0;
    end else begin
      commit <= write_fire && write_word == COMMIT && csr_wstrb[0] && csr_wdata[0];
      status_clear <= (write_fire && write_word == STATUS && csr_wstrb[0]) ? csr_wdata[4:1] : 4'd0;
    end

  always_ff @(posedge ctrl_clk)
    if (ctrl_rst)
      csr_irq <= 1'b0;
    else
      csr_irq <= |(status_events & irq_enable);

  // read data
  always_comb begin
    case (read_word)
      ID:             read_value = BLOCK_ID;
      CAPABILITY:     read_value = CAPABILITY_VALUE;
      CONTROL:        read_value = {31'd0, control_enable};
      STATUS:         read_value = {27'd0, status_events, status_idle};
      IRQ_ENABLE:     read_value = {27'd0, irq_enable, 1'b0};
      OFFSET_BASE_LO: read_value = {pending_offset_line[25:0], 6'd0};
      OFFSET_BASE_HI: read_value = {24'd0, pending_offset_line[33:26]};
      DATA_BASE_LO:   read_value = {pending_data_line[25:0], 6'd0};
      DATA_BASE_HI:   read_value = {24'd0, pending_data_line[33:26]};
      BATCHES:        read_value = batches;
      ROWS:           read_value = rows;
      default:        read_value = 32'd0;
    endcase
  end

endmodule
