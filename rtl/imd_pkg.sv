// Shared codes
package imd_pkg;

  // Decision modes
  localparam logic [2:0] MODE_FWD    = 3'd0;
  localparam logic [2:0] MODE_BWD    = 3'd1;
  localparam logic [2:0] MODE_BI     = 3'd2;
  localparam logic [2:0] MODE_SYM    = 3'd3;
  localparam logic [2:0] MODE_SKIP   = 3'd4;
  localparam logic [2:0] MODE_DIRECT = 3'd5;
  localparam logic [2:0] MODE_DUAL   = 3'd6;
  localparam logic [2:0] MODE_NONE   = 3'd7;

  // Partitions
  localparam logic [2:0] PART_2NX2N = 3'd0;
  localparam logic [2:0] PART_2NXN  = 3'd1;
  localparam logic [2:0] PART_NX2N  = 3'd2;
  localparam logic [2:0] PART_2NXNU = 3'd3;
  localparam logic [2:0] PART_2NXND = 3'd4;
  localparam logic [2:0] PART_NLX2N = 3'd5;
  localparam logic [2:0] PART_NRX2N = 3'd6;

  // Enable bits
  localparam int EN_FWD    = 0;
  localparam int EN_BWD    = 1;
  localparam int EN_BI     = 2;
  localparam int EN_SYM    = 3;
  localparam int EN_SKIP   = 4;
  localparam int EN_DIRECT = 5;
  localparam int EN_RECT   = 6;
  localparam int EN_AMP    = 7;
  localparam int EN_DUAL   = 8;

  // Cost widths
  localparam int COST_BITS = 24;
  localparam int RATE_BITS = 20;

endpackage
