`timescale 1ns/1ps
// Testbench register map, failure count and random numbers
package imd_tb_pkg;

  // Register map
  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LAMBDA = 12'h010;
  localparam logic [11:0] REG_DIST   = 12'h014;
  localparam logic [11:0] REG_ENABLE = 12'h018;

  localparam logic [23:0] ID_NAME      = 24'h49_4D44;
  localparam logic [31:0] LAMBDA_RESET = 32'h0000_0010;
  localparam logic [31:0] DIST_RESET   = 32'h0001_0101;
  localparam logic [31:0] ENABLE_RESET = 32'h0000_00FF;

  localparam logic [31:0] LAMBDA_BITS = 32'h0000_FFFF;
  localparam logic [31:0] DIST_BITS   = 32'h00FF_FFFF;
  localparam logic [31:0] ENABLE_BITS = 32'h0000_01FF;

  // AHB codes
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE    = 3'd0;
  localparam logic [2:0] SIZE_HALF    = 3'd1;
  localparam logic [2:0] SIZE_WORD    = 3'd2;

  // One AHB transfer as the master issues it
  typedef struct {
    bit          write;
    bit          select;
    logic [1:0]  trans;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          check;
    logic [31:0] expected;
    logic [31:0] mask;
    int          foreign_wait;
  } ahb_transfer_t;

  localparam int FAIL_PRINT_LIMIT = 20;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= FAIL_PRINT_LIMIT)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Byte lanes of an access, little-endian
  function automatic logic [31:0] lane_mask(input logic [11:0] address, input logic [2:0] size);
    case (size)
      SIZE_BYTE: return 32'hFF << (8 * address[1:0]);
      SIZE_HALF: return 32'hFFFF << (16 * address[1]);
      default:   return 32'hFFFF_FFFF;
    endcase
  endfunction

  // xorshift32, so every simulator draws the same sequence for a seed
  class imd_tb_random;
    int unsigned state;

    function new(input int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int unsigned below(input int unsigned limit);
      if (limit == 0)
        return 0;
      return next() % limit;
    endfunction

    function bit chance(input int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // Shadow register model, and the transfers that read and write it
  class imd_tb_registers;
    logic [31:0] identity;
    logic [31:0] lambda;
    logic [31:0] distances;
    logic [31:0] enable;

    function new();
      identity = {8'd1, ID_NAME};
      reset();
    endfunction

    function void set_revision(input logic [7:0] revision);
      identity = {revision, ID_NAME};
    endfunction

    function void reset();
      lambda = LAMBDA_RESET;
      distances = DIST_RESET;
      enable = ENABLE_RESET;
    endfunction

    function logic [31:0] value(input logic [11:0] address);
      case (address[11:2])
        REG_ID[11:2]:     return identity;
        REG_LAMBDA[11:2]: return lambda;
        REG_DIST[11:2]:   return distances;
        REG_ENABLE[11:2]: return enable;
        default:          return 32'h0;
      endcase
    endfunction

    // A transfer that leaves the model alone
    function ahb_transfer_t transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                     input logic [2:0] size = SIZE_WORD);
      ahb_transfer_t op;
      op.write = write;
      op.select = 1'b1;
      op.trans = TRANS_NONSEQ;
      op.address = address;
      op.size = size;
      op.wdata = write ? data : 32'h0;
      op.check = 1'b0;
      op.expected = '0;
      op.mask = '0;
      op.foreign_wait = 0;
      return op;
    endfunction

    function ahb_transfer_t write(input logic [11:0] address, input logic [31:0] data,
                                  input logic [2:0] size = SIZE_WORD);
      logic [31:0] lanes;
      lanes = lane_mask(address, size);
      case (address[11:2])
        REG_LAMBDA[11:2]: lambda = ((lambda & ~lanes) | (data & lanes)) & LAMBDA_BITS;
        REG_DIST[11:2]:   distances = ((distances & ~lanes) | (data & lanes)) & DIST_BITS;
        REG_ENABLE[11:2]: enable = ((enable & ~lanes) | (data & lanes)) & ENABLE_BITS;
        default: ;
      endcase
      return transfer(1'b1, address, data, size);
    endfunction

    // Read data is compared on the addressed byte lanes only
    function ahb_transfer_t read_expect(input logic [11:0] address, input logic [31:0] expected,
                                        input logic [2:0] size = SIZE_WORD);
      ahb_transfer_t op;
      op = transfer(1'b0, address, '0, size);
      op.check = 1'b1;
      op.expected = expected;
      op.mask = lane_mask(address, size);
      return op;
    endfunction

    function ahb_transfer_t read(input logic [11:0] address, input logic [2:0] size = SIZE_WORD);
      return read_expect(address, value(address), size);
    endfunction
  endclass

endpackage
