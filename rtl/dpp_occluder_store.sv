// Occluder records of the four slots, two macros a slot split by bin half.
module dpp_occluder_store (
  input  logic         clk,

  input  logic         write_valid,
  input  logic [1:0]   write_slot,
  input  logic [8:0]   write_bin,
  input  logic [111:0] write_record,

  input  logic         read_valid,
  input  logic [8:0]   read_bin,
  output logic [447:0] read_records
);

  // ADDRESS
  // The two ports share one address, because writes come only in the build
  // pass and reads only in the raster pass.
  logic [7:0] address;

  assign address = write_valid ? write_bin[7:0] : read_bin[7:0];

  // READ HALF
  logic read_half;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_half <= read_bin[8];
    end
  end

  // RECORD MACROS
  for (genvar k = 0; k < 4; k++) begin : gen_slot
    logic [127:0] half_data [2];

    for (genvar h = 0; h < 2; h++) begin : gen_half
      logic write_here;
      logic read_here;

      assign write_here = write_valid & (write_slot == 2'(k)) & (write_bin[8] == 1'(h));
      assign read_here  = read_valid & (read_bin[8] == 1'(h));

      dpp_occluder_ram u_ram (
        .clk          (clk),
        .enable       (write_here | read_here),
        .write_enable (write_here),
        .address      (address),
        .write_data   ({16'h0, write_record}),
        .read_data    (half_data[h])
      );
    end

    assign read_records[112*k +: 112] = half_data[read_half][111:0];
  end

endmodule
