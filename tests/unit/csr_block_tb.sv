module csr_block_tb;

  localparam int NUM_TAGS = 64;
  localparam int WAIT_LIMIT = 20;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CAPABILITY = 12'h004;
  localparam logic [11:0] CONTROL = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] OFFSET_BASE_LO = 12'h014;
  localparam logic [11:0] OFFSET_BASE_HI = 12'h018;
  localparam logic [11:0] DATA_BASE_LO = 12'h01C;
  localparam logic [11:0] DATA_BASE_HI = 12'h020;
  localparam logic [11:0] COMMIT = 12'h024;
  localparam logic [11:0] BATCHES = 12'h028;
  localparam logic [11:0] ROWS = 12'h02C;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic ctrl_rst = 1'b1;
  logic core_rst = 1'b1;

  logic        csr_awvalid = 1'b0;
  logic        csr_awready;
  logic [11:0] csr_awaddr = '0;
  logic        csr_wvalid = 1'b0;
  logic        csr_wready;
  logic [31:0] csr_wdata = '0;
  logic [3:0]  csr_wstrb = '0;
  logic        csr_bvalid;
  logic        csr_bready = 1'b0;
  logic [1:0]  csr_bresp;
  logic        csr_arvalid = 1'b0;
  logic        csr_arready;
  logic [11:0] csr_araddr = '0;
  logic        csr_rvalid;
  logic        csr_rready = 1'b0;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic        csr_irq;
  logic        control_enable;
  logic [33:0] pending_offset_line;
  logic [33:0] pending_data_line;
  logic        commit;
  logic [4:1]  status_clear;
  logic        status_idle = 1'b1;
  logic [4:1]  status_events;
  logic [31:0] batches = '0;
  logic [31:0] rows = '0;

  csr_block #(.NUM_TAGS(NUM_TAGS)) dut (.*);

  // core clock at twice the control clock, rising edges aligned
  initial
    forever begin
      #5;
      clk = 1'b1;
      ctrl_clk = 1'b1;
      #5;
      clk = 1'b0;
      #5;
      clk = 1'b1;
      ctrl_clk = 1'b0;
      #5;
      clk = 1'b0;
    end

  // sticky status bits as the core keeps them, an event beats a clear
  logic [4:1] core_events = '0;

  always @(posedge clk)
    if (core_rst)
      status_events <= '0;
    else
      status_events <= core_events | (status_events & ~status_clear);

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("error at cycle %0d: %s", cycle, message);
  endtask

  // protocol and pulse monitor
  int commit_pulses = 0;
  int clear_pulses = 0;
  logic [4:1] cleared = '0;
  logic commit_before = 1'b0;
  logic clear_before = 1'b0;
  logic reset_before = 1'b0;
  logic bvalid_held = 1'b0;
  logic rvalid_held = 1'b0;
  logic [31:0] rdata_held;

  always @(posedge ctrl_clk) begin
    cycle <= cycle + 1;

    if (csr_awready != csr_wready)
      fail("AWREADY and WREADY differ");
    if (csr_bresp != 2'b00 || csr_rresp != 2'b00)
      fail("response is not OKAY");

    if (reset_before && (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid || csr_irq || commit || status_clear != 4'd0))
      fail("port active during reset");
    reset_before <= ctrl_rst;

    if (bvalid_held && !csr_bvalid && !reset_before)
      fail("BVALID dropped before BREADY");
    if (rvalid_held && !reset_before && (!csr_rvalid || csr_rdata != rdata_held))
      fail("read data changed before RREADY");
    bvalid_held <= csr_bvalid && !csr_bready;
    rvalid_held <= csr_rvalid && !csr_rready;
    rdata_held <= csr_rdata;

    if (commit && commit_before)
      fail("commit longer than one cycle");
    if (status_clear != 4'd0 && clear_before)
      fail("status_clear longer than one cycle");
    commit_before <= commit;
    clear_before <= status_clear != 4'd0;
    commit_pulses <= commit_pulses + int'(commit);
    clear_pulses <= clear_pulses + int'(status_clear != 4'd0);
    cleared <= cleared | status_clear;
  end

  // bus tasks, driven on the falling edge
  task automatic write_word(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe);
    int waited;
    @(negedge ctrl_clk);
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_wvalid = 1'b1;
    csr_wdata = value;
    csr_wstrb = strobe;
    waited = 0;
    while (!csr_awready && waited < WAIT_LIMIT) begin
      @(negedge ctrl_clk);
      waited++;
    end
    if (!csr_awready)
      fail($sformatf("write to %03h not accepted", address));
    @(negedge ctrl_clk);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    if (!csr_bvalid)
      fail($sformatf("no write response for %03h", address));
    repeat ($urandom_range(2, 0))
      @(negedge ctrl_clk);
    csr_bready = 1'b1;
    @(negedge ctrl_clk);
    csr_bready = 1'b0;
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] value);
    int waited;
    @(negedge ctrl_clk);
    csr_arvalid = 1'b1;
    csr_araddr = address;
    waited = 0;
    while (!csr_arready && waited < WAIT_LIMIT) begin
      @(negedge ctrl_clk);
      waited++;
    end
    if (!csr_arready)
      fail($sformatf("read of %03h not accepted", address));
    @(negedge ctrl_clk);
    csr_arvalid = 1'b0;
    if (!csr_rvalid)
      fail($sformatf("read of %03h did not answer in the next cycle", address));
    value = csr_rdata;
    repeat ($urandom_range(2, 0))
      @(negedge ctrl_clk);
    csr_rready = 1'b1;
    @(negedge ctrl_clk);
    csr_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_word(address, value);
    if (value !== expected)
      fail($sformatf("read %03h gave %08h, expected %08h", address, value, expected));
  endtask

  task automatic core_event(input logic [4:1] bits);
    @(negedge clk);
    core_events = bits;
    @(negedge clk);
    core_events = '0;
  endtask

  // reset changes just after a rising edge, as from the synchronizer
  task automatic reset_control(input int length);
    @(posedge ctrl_clk);
    #1;
    ctrl_rst = 1'b1;
    repeat (length)
      @(posedge ctrl_clk);
    #1;
    ctrl_rst = 1'b0;
  endtask

  task automatic write_beside_read(input logic [11:0] address, input logic [31:0] written, input logic [3:0] strobe, input logic [11:0] read_address, output logic [31:0] value);
    fork
      write_word(address, written, strobe);
      read_word(read_address, value);
    join
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] value, input logic [3:0] strobe);
    logic [31:0] result;
    for (int i = 0; i < 4; i++)
      result[8*i +: 8] = strobe[i] ? value[8*i +: 8] : old_value[8*i +: 8];
    return result;
  endfunction

  // model of the writable registers, as read back
  logic [31:0] model [1024];

  task automatic model_reset();
    for (int i = 0; i < 1024; i++)
      model[i] = '0;
    model[0] = 32'h4745_0100;
    model[1] = {4'd0, 12'd1024, 8'd128, 8'(NUM_TAGS)};
  endtask

  task automatic model_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe);
    logic [31:0] merged;
    merged = merge(model[address[11:2]], value, strobe);
    case (address[11:2])
      10'd2: model[2] = merged & 32'h0000_0001;
      10'd4: model[4] = merged & 32'h0000_001E;
      10'd5: model[5] = merged & 32'hFFFF_FFC0;
      10'd6: model[6] = merged & 32'h0000_00FF;
      10'd7: model[7] = merged & 32'hFFFF_FFC0;
      10'd8: model[8] = merged & 32'h0000_00FF;
      default: ;
    endcase
  endtask

  task automatic check_all();
    expect_read(ID, model[0]);
    expect_read(CAPABILITY, model[1]);
    expect_read(CONTROL, model[2]);
    expect_read(STATUS, {27'd0, status_events, status_idle});
    expect_read(IRQ_ENABLE, model[4]);
    expect_read(OFFSET_BASE_LO, model[5]);
    expect_read(OFFSET_BASE_HI, model[6]);
    expect_read(DATA_BASE_LO, model[7]);
    expect_read(DATA_BASE_HI, model[8]);
    expect_read(COMMIT, 32'd0);
    expect_read(BATCHES, batches);
    expect_read(ROWS, rows);
    if (control_enable !== model[2][0])
      fail("control_enable differs from CONTROL");
    if (pending_offset_line !== {model[6][7:0], model[5][31:6]})
      fail("pending_offset_line differs from the base registers");
    if (pending_data_line !== {model[8][7:0], model[7][31:6]})
      fail("pending_data_line differs from the base registers");
  endtask

  logic [11:0] writable [6] = '{CONTROL, IRQ_ENABLE, OFFSET_BASE_LO, OFFSET_BASE_HI, DATA_BASE_LO, DATA_BASE_HI};

  initial begin
    logic [31:0] value;
    logic [31:0] written;
    logic [11:0] address;
    logic [3:0] strobe;
    int pulses;

    model_reset();
    repeat (3)
      @(negedge ctrl_clk);
    core_rst = 1'b0;
    reset_control(8);

    // first cycle after reset, then reset values
    expect_read(ID, 32'h4745_0100);
    batches = $urandom();
    rows = $urandom();
    check_all();
    expect_read(12'h030, 32'd0);
    expect_read(12'hFFC, 32'd0);
    expect_read(12'h040, 32'd0);
    expect_read(12'h814, 32'd0);
    expect_read(12'h003, 32'h4745_0100);
    expect_read(12'h005, {4'd0, 12'd1024, 8'd128, 8'(NUM_TAGS)});

    // every writable register with all strobes, then random strobes
    foreach (writable[i]) begin
      written = $urandom();
      write_word(writable[i], written, 4'hF);
      model_write(writable[i], written, 4'hF);
    end
    check_all();
    for (int n = 0; n < 60; n++) begin
      address = writable[$urandom_range(5, 0)];
      written = $urandom();
      strobe = 4'($urandom());
      if ($urandom_range(3, 0) == 0)
        address[1:0] = 2'($urandom());
      write_word(address, written, strobe);
      model_write(address, written, strobe);
      read_word({address[11:2], 2'b00}, value);
      if (value !== model[address[11:2]])
        fail($sformatf("register %03h after strobe %b gave %08h, expected %08h", address, strobe, value, model[address[11:2]]));
    end
    check_all();

    // read-only and unknown addresses ignore writes
    write_word(ID, 32'hFFFF_FFFF, 4'hF);
    write_word(CAPABILITY, 32'hFFFF_FFFF, 4'hF);
    write_word(BATCHES, 32'hFFFF_FFFF, 4'hF);
    write_word(ROWS, 32'hFFFF_FFFF, 4'hF);
    write_word(12'h030, 32'hFFFF_FFFF, 4'hF);
    write_word(12'h808, 32'hFFFF_FFFF, 4'hF);
    write_word(12'h054, 32'hFFFF_FFFF, 4'hF);
    check_all();

    // commit is a single pulse, only for a 1 in bit 0 under its strobe
    pulses = commit_pulses;
    write_word(COMMIT, 32'd1, 4'h1);
    write_word(COMMIT, 32'd0, 4'hF);
    write_word(COMMIT, 32'hFFFF_FFFF, 4'hE);
    write_word(COMMIT + 12'd2, 32'd1, 4'h1);
    repeat (2)
      @(negedge ctrl_clk);
    if (commit_pulses - pulses != 2)
      fail($sformatf("%0d commit pulses for 2 commits", commit_pulses - pulses));

    // status, clears and interrupt
    write_word(IRQ_ENABLE, 32'h0000_0006, 4'h1);
    model_write(IRQ_ENABLE, 32'h0000_0006, 4'h1);
    core_event(4'b1000);
    repeat (3)
      @(negedge ctrl_clk);
    if (csr_irq)
      fail("interrupt from a disabled bit");
    expect_read(STATUS, 32'h0000_0011);
    core_event(4'b0010);
    repeat (3)
      @(negedge ctrl_clk);
    if (!csr_irq)
      fail("no interrupt from an enabled bit");
    expect_read(STATUS, 32'h0000_0015);
    pulses = clear_pulses;
    write_word(STATUS, 32'h0000_0004, 4'hE);
    repeat (2)
      @(negedge ctrl_clk);
    if (clear_pulses != pulses)
      fail("clear without its strobe");
    cleared = '0;
    write_word(STATUS, 32'h0000_0005, 4'h1);
    repeat (2)
      @(negedge ctrl_clk);
    if (clear_pulses - pulses != 1 || cleared != 4'b0010)
      fail("W1C of bit 2 gave the wrong clear");
    repeat (2)
      @(negedge ctrl_clk);
    if (csr_irq)
      fail("interrupt still set after its bit was cleared");
    status_idle = 1'b0;
    expect_read(STATUS, 32'h0000_0010);
    status_idle = 1'b1;

    // read and write offered in the same cycle: the read sees the write
    for (int n = 0; n < 20; n++) begin
      address = writable[$urandom_range(5, 0)];
      written = $urandom();
      model_write(address, written, 4'hF);
      write_beside_read(address, written, 4'hF, address, value);
      if (value !== model[address[11:2]])
        fail($sformatf("read beside a write of %03h gave %08h, expected %08h", address, value, model[address[11:2]]));
    end

    core_event(4'b1110);
    write_beside_read(STATUS, 32'h0000_0004, 4'h1, STATUS, value);
    if (value !== 32'h0000_0019)
      fail($sformatf("STATUS read beside its clear gave %08h", value));

    // address without data is not taken, and a response must be taken first
    @(negedge ctrl_clk);
    csr_awvalid = 1'b1;
    csr_awaddr = CONTROL;
    repeat (4) begin
      @(negedge ctrl_clk);
      if (csr_awready || csr_wready)
        fail("write taken without its data");
    end
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b1;
    csr_wstrb = 4'hF;
    repeat (4) begin
      @(negedge ctrl_clk);
      if (csr_awready || csr_wready)
        fail("write taken without its address");
    end
    csr_wvalid = 1'b0;

    @(negedge ctrl_clk);
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_awaddr = CONTROL;
    csr_wdata = 32'd1;
    while (!csr_awready)
      @(negedge ctrl_clk);
    @(negedge ctrl_clk);
    csr_wdata = 32'd0;
    repeat (5) begin
      @(negedge ctrl_clk);
      if (csr_awready)
        fail("second write taken while a response waits");
    end
    csr_bready = 1'b1;
    @(negedge ctrl_clk);
    csr_bready = 1'b0;
    while (!csr_awready)
      @(negedge ctrl_clk);
    @(negedge ctrl_clk);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b1;
    @(negedge ctrl_clk);
    csr_bready = 1'b0;
    model_write(CONTROL, 32'd0, 4'hF);
    expect_read(CONTROL, 32'd0);

    // reset in the middle of a write, at its handshake
    write_word(CONTROL, 32'd1, 4'h1);
    model_write(CONTROL, 32'd1, 4'h1);
    write_word(IRQ_ENABLE, 32'h0000_001E, 4'h1);
    model_write(IRQ_ENABLE, 32'h0000_001E, 4'h1);
    repeat (2)
      @(negedge ctrl_clk);
    if (!csr_irq)
      fail("interrupt expected before the reset");
    @(negedge ctrl_clk);
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_awaddr = OFFSET_BASE_LO;
    csr_wdata = 32'hFFFF_FFFF;
    csr_wstrb = 4'hF;
    while (!csr_awready)
      @(negedge ctrl_clk);
    ctrl_rst = 1'b1;
    csr_arvalid = 1'b1;
    csr_araddr = ID;
    repeat (8)
      @(negedge ctrl_clk);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_arvalid = 1'b0;
    ctrl_rst = 1'b0;
    model_reset();
    if (csr_bvalid)
      fail("write response survived the reset");
    if (csr_irq)
      fail("interrupt survived the reset of IRQ_ENABLE");
    check_all();

    // reset while a write response and read data wait, then an access in
    // the first cycle after it
    @(negedge ctrl_clk);
    csr_awvalid = 1'b1;
    csr_wvalid = 1'b1;
    csr_awaddr = CONTROL;
    csr_wdata = 32'd1;
    csr_wstrb = 4'h1;
    while (!csr_awready)
      @(negedge ctrl_clk);
    @(negedge ctrl_clk);
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_arvalid = 1'b1;
    csr_araddr = ID;
    while (!csr_arready)
      @(negedge ctrl_clk);
    @(negedge ctrl_clk);
    csr_arvalid = 1'b0;
    if (!csr_rvalid)
      fail("read did not answer before the reset");
    reset_control(8);
    if (csr_rvalid || csr_bvalid)
      fail("read data or write response survived the reset");
    if (control_enable)
      fail("CONTROL survived the reset");
    write_word(CONTROL, 32'd1, 4'h1);
    model_write(CONTROL, 32'd1, 4'h1);
    expect_read(CONTROL, 32'd1);
    if (status_events != 4'b1100)
      fail("control reset changed the core status");

    repeat (4)
      @(negedge ctrl_clk);
    $display("csr_block_tb: %0d cycles, %0d errors", cycle, errors);
    if (errors != 0)
      $fatal(1, "csr_block_tb failed");
    $finish;
  end

endmodule
