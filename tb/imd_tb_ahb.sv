`timescale 1ns/1ps
// AHB-Lite master, bus reset and slave-side protocol checks
module imd_tb_ahb (
  input  logic        hclk,
  input  logic        hclk_sample,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);
  import imd_tb_pkg::*;

  localparam int STALL_LIMIT = 4000;

  // The master drives the bus 50 ps after each hclk edge, because a process
  // woken by the edge itself may run after the slave's flops in some
  // simulators and race with them. The same holds for hresetn.
  localparam real DRIVE_DELAY = 0.05;

  // What the data phase now on the bus is, for the checks at its end
  bit data_read = 1'b0;
  bit data_commit = 1'b0;
  bit data_foreign = 1'b0;
  bit foreign_ready = 1'b1;

  bit reset_acted = 1'b0;
  int last_wait_states = 0;
  logic [31:0] read_data [$];

  assign hready = data_foreign ? foreign_ready : hreadyout;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    hwdata = '0;
  end

  function automatic ahb_transfer_t write_op(input logic [11:0] address, input logic [31:0] value,
                                             input logic [2:0] size = SIZE_WORD);
    ahb_transfer_t op;
    op = '{write: 1'b1, select: 1'b1, trans: TRANS_NONSEQ, address: address, size: size, wdata: value,
           check: 1'b0, expected: '0, mask: '0, foreign_wait: 0};
    return op;
  endfunction

  function automatic ahb_transfer_t read_op(input logic [11:0] address, input logic [31:0] expected,
                                            input logic [31:0] mask = 32'hFFFF_FFFF,
                                            input logic [2:0] size = SIZE_WORD);
    ahb_transfer_t op;
    op = '{write: 1'b0, select: 1'b1, trans: TRANS_NONSEQ, address: address, size: size, wdata: '0,
           check: 1'b1, expected: expected, mask: mask & lane_mask(address, size), foreign_wait: 0};
    return op;
  endfunction

  function automatic bit is_commit(input ahb_transfer_t op);
    return is_ctrl_write(op) && op.wdata[0];
  endfunction

  // A write to CTRL's low byte may wait while COMMIT_BUSY is set, whatever its data.
  function automatic bit is_ctrl_write(input ahb_transfer_t op);
    logic [31:0] lanes;
    lanes = lane_mask(op.address, op.size);
    return op.select && op.write && op.trans == TRANS_NONSEQ && op.address[11:2] == REG_CTRL[11:2]
           && lanes[0];
  endfunction

  task automatic drive_address(input bit active, input ahb_transfer_t op);
    if (active) begin
      hsel = op.select;
      haddr = op.address;
      htrans = op.trans;
      hwrite = op.write;
      hsize = op.size;
    end else begin
      hsel = 1'b0;
      htrans = TRANS_IDLE;
      hwrite = 1'b0;
    end
  endtask

  task automatic drive_data(input bit active, input ahb_transfer_t op);
    bit taken;
    taken = active && op.trans == TRANS_NONSEQ;
    hwdata = (active && op.write) ? op.wdata : 32'h0;
    data_read = taken && op.select && !op.write;
    data_commit = taken && is_ctrl_write(op);
    data_foreign = taken && !op.select;
    foreign_ready = !(taken && !op.select && op.foreign_wait > 0);
  endtask

  task automatic next_edge();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // Transfers are handed to one bus process, so the long sequence below
  // exists once. Unless the caller has just passed an edge, the first
  // address phase starts at the next one.
  ahb_transfer_t request [$];
  bit            request_on_edge = 1'b0;
  int            requested = 0;
  int            completed = 0;

  task automatic run(input ahb_transfer_t ops[$], input bit on_edge = 1'b0);
    request = ops;
    request_on_edge = on_edge;
    requested++;
    wait (completed == requested);
  endtask

  initial
    forever begin
      wait (completed < requested);
      execute(request, request_on_edge);
      completed++;
    end

  // Issue transfers back to back: the address phase of one overlaps the
  // data phase of the one before, and every phase waits while hready is
  // low. The bus is sampled just before each hclk edge and driven just
  // after it.
  task automatic execute(input ahb_transfer_t ops[$], input bit on_edge);
    int index;
    int stalls;
    int foreign_left;
    bit address_active;
    bit data_active;
    bit ready_sampled;
    logic [31:0] rdata_sampled;
    ahb_transfer_t address_op;
    ahb_transfer_t data_op;
    index = 0;
    stalls = 0;
    foreign_left = 0;
    data_active = 1'b0;
    address_active = ops.size() > 0;
    if (address_active)
      address_op = ops[0];
    if (!on_edge)
      next_edge();
    drive_address(address_active, address_op);
    while (address_active || data_active) begin
      @(posedge hclk_sample);
      ready_sampled = hready === 1'b1;
      rdata_sampled = hrdata;
      next_edge();
      if (ready_sampled) begin
        if (data_active)
          finish_data(data_op, stalls, rdata_sampled);
        data_active = address_active && address_op.trans == TRANS_NONSEQ;
        data_op = address_op;
        index++;
        address_active = index < ops.size();
        if (address_active)
          address_op = ops[index];
        drive_address(address_active, address_op);
        drive_data(data_active, data_op);
        foreign_left = data_active ? data_op.foreign_wait : 0;
        stalls = 0;
      end else begin
        stalls++;
        if (foreign_left > 0) begin
          foreign_left--;
          foreign_ready = foreign_left == 0;
        end
        if (stalls > STALL_LIMIT) begin
          fail($sformatf("AHB transfer at %h held with hready low for %0d cycles", data_op.address, stalls));
          return;
        end
      end
    end
  endtask

  function automatic void finish_data(input ahb_transfer_t op, input int stalls, input logic [31:0] rdata);
    if (is_ctrl_write(op))
      last_wait_states = stalls;
    if (op.select && !op.write) begin
      read_data.push_back(rdata);
      if (op.check && (rdata & op.mask) !== (op.expected & op.mask))
        fail($sformatf("register read at %h (size %0d): expected %h, got %h",
                       op.address, op.size, op.expected & op.mask, rdata & op.mask));
    end
  endfunction

  task automatic write(input logic [11:0] address, input logic [31:0] value,
                       input logic [2:0] size = SIZE_WORD);
    ahb_transfer_t ops[$];
    ops.push_back(write_op(address, value, size));
    run(ops);
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input logic [2:0] size = SIZE_WORD);
    ahb_transfer_t ops[$];
    ops.push_back(read_op(address, expected, mask, size));
    run(ops);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    ahb_transfer_t ops[$];
    ahb_transfer_t op;
    op = read_op(address, '0, '0);
    op.check = 1'b0;
    ops.push_back(op);
    read_data.delete();
    run(ops);
    value = read_data.size() > 0 ? read_data[0] : 32'hX;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      next_edge();
  endtask

  // Bus reset, asserted and released with the hclk edges. The transfers in ops
  // start in the first cycle with hresetn high.
  task automatic reset_bus(input int cycles, input ahb_transfer_t ops[$]);
    next_edge();
    assert_reset();
    repeat (cycles)
      next_edge();
    hresetn = 1'b1;
    run(ops, 1'b1);
  endtask

  task automatic assert_reset();
    hresetn = 1'b0;
    drive_address(1'b0, write_op('0, '0));
    data_read = 1'b0;
    data_commit = 1'b0;
    data_foreign = 1'b0;
    foreign_ready = 1'b1;
  endtask

  // A commit cut by a bus reset: delay 0 asserts it with the address phase,
  // 1 with the data phase, and n > 1 n - 2 cycles after the commit ended.
  task automatic commit_with_reset(input int delay, input int cycles, input ahb_transfer_t after[$]);
    ahb_transfer_t op;
    op = write_op(REG_CTRL, 32'h1);
    next_edge();
    if (delay == 0)
      assert_reset();
    drive_address(1'b1, op);
    next_edge();
    if (delay >= 1) begin
      drive_address(1'b0, op);
      drive_data(1'b1, op);
      if (delay == 1)
        assert_reset();
      @(posedge hclk_sample);
      if (delay > 1 && hready !== 1'b1)
        fail("commit with an idle core was stalled");
      next_edge();
      if (delay > 1) begin
        drive_data(1'b0, op);
        repeat (delay - 2)
          next_edge();
        assert_reset();
      end
    end
    repeat (cycles)
      next_edge();
    hresetn = 1'b1;
    run(after, 1'b1);
  endtask

  // Slave-side rules, judged at the end of every hclk cycle out of reset
  always @(posedge hclk_sample) begin
    if (reset_acted && hresetn === 1'b1) begin
      if ($isunknown({hreadyout, hresp}))
        fail($sformatf("unknown AHB output: hreadyout %b hresp %b", hreadyout, hresp));
      if (hresp !== 1'b0)
        fail("hresp is not OKAY");
      if (hreadyout !== 1'b1 && !data_commit)
        fail("wait state outside a CTRL write");
      if (hrdata !== 32'h0 && !data_read)
        fail($sformatf("hrdata %h outside the data phase of a read", hrdata));
    end
    if (hresetn === 1'b0)
      reset_acted = 1'b1;
  end

endmodule
