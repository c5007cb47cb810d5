// Block-depth map in eight macros, one per block row and bin half.
module dpp_depth_store (
  input  logic         clk,
  input  logic         write_valid,
  input  logic [8:0]   write_bin,
  input  logic [3:0]   write_rows,
  input  logic [255:0] write_data,
  input  logic         read_valid,
  input  logic [8:0]   read_bin,
  output logic [255:0] read_depths
);

  // READ HALF
  logic read_half;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_half <= read_bin[8];
    end
  end

  // MACROS
  for (genvar r = 0; r < 4; r++) begin : gen_row
    logic [63:0] half_depths [2];

    for (genvar h = 0; h < 2; h++) begin : gen_half
      logic enable;
      logic [7:0] address;

      // Writes come from the raster pass and reads from the test pass, so
      // the two never meet and the write side may take the address.
      assign enable  = (write_valid & write_rows[r] & (write_bin[8] == h[0]))
                     | (read_valid & (read_bin[8] == h[0]));
      assign address = write_valid ? write_bin[7:0] : read_bin[7:0];

      dpp_depth_ram u_ram (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_valid),
        .address      (address),
        .write_data   (write_data[64*r +: 64]),
        .read_data    (half_depths[h])
      );
    end

    assign read_depths[64*r +: 64] = read_half ? half_depths[1] : half_depths[0];
  end

endmodule
