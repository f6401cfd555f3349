// Outbound header queue of 128 entries with an output register and a skid register.
module ppe_egress
  import ppe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push_valid,             // S4 push of the execution pipeline
  input  logic [127:0] push_header,
  input  logic         dispatch_push,          // refusal or raw-entry answer
  input  logic [127:0] dispatch_push_header,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_header,

  output logic [7:0]   egress_free,            // 0 to 128
  output logic         egress_empty,
  output logic [1:0]   sram_enable             // {write, read} of both macros
);

  logic         push;
  logic [127:0] write_data;
  logic [7:0]   write_pointer;
  logic         occupied;
  logic [7:0]   free_after_push;
  logic [7:0]   free_after_transfer;
  logic         transfer;

  logic         read_clk;
  logic [7:0]   read_pointer;
  logic         ram_nonempty;
  logic         read;
  logic [1:0]   held;
  logic         read_early;
  logic         read_on_transfer;
  logic [127:0] read_data;
  logic         arriving;                      // read issued last cycle, its data is on read_data
  logic         out_full;
  logic         skid_full;
  logic         out_clk;
  logic         out_load;
  logic         skid_clk;
  logic         skid_load;
  logic [127:0] skid_header;

  // WRITE SIDE
  // Not behind the unit gate, because an S4 push is known only in its own cycle.
  assign push = push_valid | dispatch_push;
  assign write_data = dispatch_push ? dispatch_push_header : push_header;
  assign transfer = out_full & out_ready;
  assign free_after_push = egress_free - {7'd0, push};
  assign free_after_transfer = free_after_push + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      egress_free <= 8'(QUEUE_DEPTH);
      occupied <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (transfer) begin
        egress_free <= free_after_transfer;
        occupied <= ~free_after_transfer[7];
      end else begin
        egress_free <= free_after_push;
        occupied <= ~free_after_push[7];
      end
    end
  end

  assign egress_empty = ~occupied;

  // STORAGE
  ppe_queue_ram low_half (
    .clk(clk),
    .read(read),
    .read_address(read_pointer[6:0]),
    .read_data(read_data[63:0]),
    .write(push),
    .write_address(write_pointer[6:0]),
    .write_data(write_data[63:0])
  );

  ppe_queue_ram high_half (
    .clk(clk),
    .read(read),
    .read_address(read_pointer[6:0]),
    .read_data(read_data[127:64]),
    .write(push),
    .write_address(write_pointer[6:0]),
    .write_data(write_data[127:64])
  );

  assign sram_enable = {push, read};

  // READ SIDE
  ppe_clock_gate read_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(occupied),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  // A read is issued only when the output and skid registers will have room for its data
  // in the next cycle. With two of them held or in flight, that needs a transfer now, so
  // out_ready reaches the macro read enable through one gate.
  assign ram_nonempty = (write_pointer != read_pointer);
  assign held = {1'b0, out_full} + {1'b0, skid_full} + {1'b0, arriving};
  assign read_early = ram_nonempty & ~held[1];
  assign read_on_transfer = ram_nonempty & (held == 2'd2);
  assign read = read_early | (read_on_transfer & out_ready);

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
      arriving <= 1'b0;
      out_full <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      if (read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      arriving <= read;
      out_full <= (out_full & ~out_ready) | skid_full | arriving;
      skid_full <= (skid_full | (arriving & out_full)) & ~out_ready;
    end
  end

  // OUTPUT AND SKID REGISTERS
  assign out_load = (~out_full | out_ready) & (skid_full | arriving);
  assign skid_load = arriving & out_full & ~out_ready;

  ppe_clock_gate out_gate (
    .clk(read_clk),
    .rst_n(rst_n),
    .enable(out_load),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  ppe_clock_gate skid_gate (
    .clk(read_clk),
    .rst_n(rst_n),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_header <= skid_full ? skid_header : read_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_header <= read_data;
  end

  assign out_valid = out_full & rst_n;

  // CHECKS
  // Checks start after the first reset, because the state before it is undefined. The flag feeds
  // only assertions, so synthesis drops it with them.
  logic checking;

  initial begin
    checking = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(push && egress_free == 8'd0));
    end
  end

endmodule
