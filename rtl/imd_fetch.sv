// Window fetch for one direction.
//
// Four banks hold the 128x64 window ring, and u_seq drives their pins from its
// own registers. A footprint row read takes one word from every bank, the data
// register beside the banks catches it, and the aligner rotates the 32 pixels
// to the footprint's left edge and keeps 23.
module imd_fetch (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [3:0]   bank_select,
  input  logic [3:0]   bank_write,
  input  logic [31:0]  bank_address,
  input  logic [127:0] fill_data,

  input  logic         read_valid,
  input  logic         read_main,
  input  logic         read_first,
  input  logic [4:0]   read_rotate,

  output logic         row_valid,
  output logic         row_main,
  output logic         row_first,
  output logic [183:0] row_pixels
);

  // Banks; even banks take the left half of a fill beat
  logic [3:0][63:0] bank_read_data;

  imd_ram_bank u_bank0 (
    .clk        (clk),
    .select     (bank_select[0]),
    .write      (bank_write[0]),
    .address    (bank_address[7:0]),
    .write_data (fill_data[63:0]),
    .read_data  (bank_read_data[0])
  );

  imd_ram_bank u_bank1 (
    .clk        (clk),
    .select     (bank_select[1]),
    .write      (bank_write[1]),
    .address    (bank_address[15:8]),
    .write_data (fill_data[127:64]),
    .read_data  (bank_read_data[1])
  );

  imd_ram_bank u_bank2 (
    .clk        (clk),
    .select     (bank_select[2]),
    .write      (bank_write[2]),
    .address    (bank_address[23:16]),
    .write_data (fill_data[63:0]),
    .read_data  (bank_read_data[2])
  );

  imd_ram_bank u_bank3 (
    .clk        (clk),
    .select     (bank_select[3]),
    .write      (bank_write[3]),
    .address    (bank_address[31:24]),
    .write_data (fill_data[127:64]),
    .read_data  (bank_read_data[3])
  );

  // Row tags
  logic       issued_valid;
  logic       issued_main;
  logic       issued_first;
  logic [4:0] issued_rotate;
  logic [4:0] row_rotate;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_valid  <= 1'b0;
      issued_main   <= 1'b0;
      issued_first  <= 1'b0;
      issued_rotate <= '0;
      row_valid     <= 1'b0;
      row_main      <= 1'b0;
      row_first     <= 1'b0;
      row_rotate    <= '0;
    end else begin
      issued_valid  <= read_valid;
      issued_main   <= read_main;
      issued_first  <= read_first;
      issued_rotate <= read_rotate;
      row_valid     <= issued_valid;
      row_main      <= issued_main;
      row_first     <= issued_first;
      row_rotate    <= issued_rotate;
    end
  end

  // Bank data register
  logic         data_clk;
  logic [255:0] bank_data;

  imd_icg u_gate_data (
    .clk         (clk),
    .enable      (issued_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bank_data <= bank_read_data;
  end

  // Aligner
  logic [4:0][255:0] rotated;

  always_comb begin
    rotated[0] = row_rotate[0] ? {bank_data[7:0],   bank_data[255:8]}   : bank_data;
    rotated[1] = row_rotate[1] ? {rotated[0][15:0],  rotated[0][255:16]}  : rotated[0];
    rotated[2] = row_rotate[2] ? {rotated[1][31:0],  rotated[1][255:32]}  : rotated[1];
    rotated[3] = row_rotate[3] ? {rotated[2][63:0],  rotated[2][255:64]}  : rotated[2];
    rotated[4] = row_rotate[4] ? {rotated[3][127:0], rotated[3][255:128]} : rotated[3];
  end

  assign row_pixels = rotated[4][183:0];

endmodule
