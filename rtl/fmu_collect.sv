// Output collection: partition result registers, resolve FIFO and output register.
module fmu_collect
  import fmu_pkg::*;
(
  input  logic                               clk,           // collection branch
  input  logic                               rst_n,
  input  logic [PARTITIONS-1:0]              rs_valid,      // partition pins
  input  logic [PARTITIONS-1:0][COLOR_W-1:0] rs_data,
  input  logic                               step_issue,    // a step leaves at the next edge
  input  logic                               out_ready,
  output logic                               out_valid_q,
  output logic [LANES*COLOR_W-1:0]           out_data_q,
  output logic                               credit,
  output logic                               empty          // no step in flight, nothing held
);

  // A step issued at edge s is at the partition pins at s+1, its result leaves the partition at
  // s+1+RS_LATENCY, is registered here one edge later and enters the output register at the
  // next. The beat is taken at s+4+RS_LATENCY, and its credit is passed on in that same cycle,
  // so a step every cycle needs RS_LATENCY+4 credits. One of them is the output register.
  localparam int CAPACITY = RS_LATENCY + 4;
  localparam int DEPTH    = CAPACITY - 1;
  localparam int PTR_W    = $clog2(DEPTH);
  localparam int FILL_W   = $clog2(CAPACITY + 1);

  logic                               result_valid_q;   // partitions run in lockstep
  logic [PARTITIONS-1:0][COLOR_W-1:0] result_q;
  logic [LANES*COLOR_W-1:0]           beat;
  logic [LANES*COLOR_W-1:0]           next_beat;
  logic [LANES*COLOR_W-1:0]           memory [DEPTH];
  logic [PTR_W-1:0]                   write_ptr;
  logic [PTR_W-1:0]                   read_ptr;
  logic [FILL_W-1:0]                  fill_q;
  logic [FILL_W-1:0]                  credits_q;
  logic                               push;
  logic                               pop;
  logic                               load_out;
  logic                               from_memory;
  logic                               to_memory;

  // PARTITION RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= rs_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (rs_valid[p]) begin
        result_q[p] <= rs_data[p];
      end
    end
  end

  assign beat = result_q;
  assign push = result_valid_q;

  // FIFO CONTROL
  assign pop         = out_valid_q & out_ready;
  assign load_out    = !out_valid_q | pop;
  assign from_memory = load_out & (fill_q != '0);
  assign to_memory   = push & !(load_out & (fill_q == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill_q    <= '0;
    end else begin
      if (to_memory) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (from_memory) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (to_memory && !from_memory) begin
        fill_q <= fill_q + 1'b1;
      end else if (from_memory && !to_memory) begin
        fill_q <= fill_q - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_memory) begin
      memory[write_ptr] <= beat;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (load_out) begin
      out_valid_q <= from_memory | push;
    end
  end

  // The next beat is chosen from flops alone, so that out_ready only drives the load enable.
  assign next_beat = (fill_q != '0) ? memory[read_ptr] : beat;

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data_q <= next_beat;
    end
  end

  // CREDITS
  // Both neighbours of the count are formed from flops, because out_ready reaches the select
  // late and through the step decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= FILL_W'(CAPACITY);
    end else if (pop && !step_issue) begin
      credits_q <= credits_q + 1'b1;
    end else if (step_issue && !pop) begin
      credits_q <= credits_q - 1'b1;
    end
  end

  assign credit = (credits_q != '0) | pop;
  assign empty  = credits_q == FILL_W'(CAPACITY);

  // CHECKS
  a_lockstep:  assert property (@(posedge clk) disable iff (!rst_n) (rs_valid == '0) || (rs_valid == '1));
  a_no_overrun: assert property (@(posedge clk) disable iff (!rst_n) !to_memory || from_memory || (fill_q < FILL_W'(DEPTH)));

endmodule
