// One tile bank: eight macro slices of 64 bits, holding physical tiles
// 8 * BANK to 8 * BANK + 7. Read data is masked to the tile's shape on its way
// into the read register: an unwritten row reads zero, and so do the bytes
// past the tile's bytes per row. The write port takes a result ahead of a load
// row, and its registers drive the macro write pins and the wakeup tag in the
// cycle in which the macro captures the write.

module tsu_bank #(
  parameter int BANK = 0
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  input  logic [127:0] written,
  input  logic [55:0]  tile_bytes,
  output logic [511:0] read_data,
  input  logic         result_valid,
  input  logic [6:0]   result_address,
  input  logic [6:0]   result_bytes,
  input  logic         result_inside,
  input  logic [7:0]   result_id,
  input  logic [511:0] result_data,
  input  logic         load_valid,
  input  logic [6:0]   load_address,
  input  logic [63:0]  load_mask,
  input  logic [7:0]   load_id,
  input  logic [511:0] load_data,
  output logic         load_grant,
  output logic         write_valid,
  output logic [7:0]   write_row,
  output logic         write_inside,
  output logic [7:0]   write_id,
  output logic         write_result
);

  logic         read_pending;
  logic         row_written;
  logic [6:0]   row_bytes;
  logic [511:0] macro_data;
  logic [63:0]  byte_mask;

  logic         write_enable;
  logic [6:0]   write_address;
  logic [511:0] write_data;
  logic [63:0]  write_mask;
  logic [63:0]  result_mask;

  // read mask, looked up while the macro takes the address
  always_ff @(posedge clock) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clock) begin
    if (read_enable) begin
      row_written <= written[read_address];
      row_bytes <= tile_bytes[7*read_address[6:4] +: 7];
    end
  end

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      byte_mask[b] = row_written && 7'(b) < row_bytes;
    end
  end

  // read register
  always_ff @(posedge clock) begin
    if (read_pending) begin
      for (int b = 0; b < 64; b++) begin
        read_data[8*b +: 8] <= macro_data[8*b +: 8] & {8{byte_mask[b]}};
      end
    end
  end

  // write port: result first, then load
  assign load_grant = load_valid && !result_valid;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      result_mask[b] = result_inside && 7'(b) < result_bytes;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_valid <= result_valid || load_valid;
      write_enable <= result_valid ? result_inside : load_valid && load_mask != 64'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (result_valid) begin
      write_address <= result_address;
      write_data <= result_data;
      write_mask <= result_mask;
      write_inside <= result_inside;
      write_id <= result_id;
      write_result <= 1'b1;
    end else if (load_valid) begin
      write_address <= load_address;
      write_data <= load_data;
      write_mask <= load_mask;
      write_inside <= load_mask != 64'd0;
      write_id <= load_id;
      write_result <= 1'b0;
    end
  end

  assign write_row = {1'(BANK), write_address};

  // macro slices
  for (genvar slice = 0; slice < 8; slice++) begin : slices
    logic [63:0] bit_mask;

    for (genvar b = 0; b < 8; b++) begin : bytes
      assign bit_mask[8*b +: 8] = {8{write_mask[8*slice + b]}};
    end

    tsu_regfile macro (
      .clock         (clock),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (macro_data[64*slice +: 64]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*slice +: 64]),
      .write_mask    (bit_mask)
    );
  end

endmodule
