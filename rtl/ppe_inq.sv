// Inbound header queue of 128 entries held in two queue macros side by side.
module ppe_inq (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_header,
  output logic         in_ready,

  output logic         queue_valid,            // at least one header not yet popped
  input  logic         queue_pop,
  output logic [127:0] queue_header,           // header of a pop, in the cycle after it

  output logic [1:0]   sram_enable             // {write, read} of both macros
);

  logic       ready_reg;
  logic       push;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] count;
  logic       count_full;
  logic       count_almost_full;
  logic       count_above_one;
  logic       count_one;

  // PORT
  // The pin only meets one AND gate before the macro write enable and the pointer logic,
  // because it arrives 560 ps into the cycle.
  assign in_ready = ready_reg & rst_n;
  assign push = in_valid & in_ready;

  // A sender may drive any data while in_valid is low. The header is held at zero then, so that idle
  // data stops at these AND gates instead of toggling the hold buffers in front of the macros.
  logic [127:0] write_header;

  assign write_header = in_header & {128{in_valid}};

  // STORAGE
  ppe_queue_ram low_half (
    .clk(clk),
    .read(queue_pop),
    .read_address(read_pointer),
    .read_data(queue_header[63:0]),
    .write(push),
    .write_address(write_pointer),
    .write_data(write_header[63:0])
  );

  ppe_queue_ram high_half (
    .clk(clk),
    .read(queue_pop),
    .read_address(read_pointer),
    .read_data(queue_header[127:64]),
    .write(push),
    .write_address(write_pointer),
    .write_data(write_header[127:64])
  );

  assign sram_enable = {push, queue_pop};

  // OCCUPANCY
  assign count_full = count[7];
  assign count_almost_full = (count == 8'd127);
  assign count_above_one = (count[7:1] != 7'd0);
  assign count_one = (count == 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      count <= 8'd0;
      ready_reg <= 1'b1;
      queue_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (push & ~queue_pop) begin
        count <= count + 8'd1;
      end else if (queue_pop & ~push) begin
        count <= count - 8'd1;
      end
      ready_reg <= ~((count_full | (count_almost_full & push)) & ~queue_pop);
      queue_valid <= push | count_above_one | (count_one & ~queue_pop);
    end
  end

endmodule
