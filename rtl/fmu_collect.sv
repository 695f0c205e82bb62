// Output collection: partition result registers, resolve FIFO and output register.
module fmu_collect
  import fmu_pkg::*;
(
  input  logic                               clk,           // collection branch
  input  logic                               rst_n,
  input  logic                               scan_en,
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
  localparam int FILL_W   = $clog2(CAPACITY + 1);

  logic                                result_valid_q;   // partitions run in lockstep
  logic [PARTITIONS-1:0][COLOR_W-1:0]  result_q;
  logic [LANES*COLOR_W-1:0]            beat;
  logic [DEPTH-1:0][LANES*COLOR_W-1:0] memory;
  logic [LANES*COLOR_W-1:0]            oldest;           // the memory's oldest beat
  logic [LANES*COLOR_W-1:0]            next_beat;
  logic [DEPTH-1:0]                    write_sel;        // one-hot
  logic [DEPTH-1:0]                    read_sel;         // one-hot
  logic [FILL_W-1:0]                   fill_q;
  logic [FILL_W-1:0]                   fill_d;
  logic                                held_q;           // the memory holds a beat
  logic [FILL_W-1:0]                   credits_q;
  logic                                push;
  logic                                pop;
  logic                                load_out;
  logic                                advance;
  logic [DEPTH-1:0]                    entry_clk;
  logic [LANES-1:0]                    out_clk;          // one gate a lane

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
  // Every result is written into the memory, also one that goes straight on to the output
  // register, so the memory's write enables come from flops alone. out_ready reaches only the
  // output register's clock gate, the read pointer, the fill count and the credits.
  assign pop      = out_valid_q & out_ready;
  assign load_out = !out_valid_q | out_ready;
  assign advance  = load_out & (held_q | push);

  always_comb begin
    fill_d = fill_q;
    if (push && !advance) begin
      fill_d = fill_q + 1'b1;
    end else if (advance && !push) begin
      fill_d = fill_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sel <= DEPTH'(1);
      read_sel  <= DEPTH'(1);
      fill_q    <= '0;
      held_q    <= 1'b0;
    end else begin
      if (push) begin
        write_sel <= {write_sel[DEPTH-2:0], write_sel[DEPTH-1]};
      end
      if (advance) begin
        read_sel <= {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};
      end
      fill_q <= fill_d;
      held_q <= fill_d != '0;
    end
  end

  // MEMORY
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    fmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_sel[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      memory[i] <= beat;
    end
  end

  always_comb begin
    oldest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      oldest = oldest | ({(LANES*COLOR_W){read_sel[i]}} & memory[i]);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (load_out) begin
      out_valid_q <= held_q | push;
    end
  end

  // The next beat is chosen from flops alone. out_ready drives only the enables of these clock
  // gates, which keeps it off the 256 data flops and their wires. Each lane has a gate of its own
  // beside its flops, so that the tree clocks the gate late, near its flops, and out_ready has
  // most of the cycle after its input delay. One gate over the whole row sat high in the tree.
  assign next_beat = held_q ? oldest : beat;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_out
    fmu_clock_gate u_gate_out (
      .clk         (clk),
      .enable      (load_out),
      .test_enable (scan_en),
      .gated_clk   (out_clk[lane])
    );

    always_ff @(posedge out_clk[lane]) begin
      out_data_q[lane*COLOR_W +: COLOR_W] <= next_beat[lane*COLOR_W +: COLOR_W];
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
  a_lockstep:  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (rs_valid == '0) || (rs_valid == '1));
  a_no_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !push || advance || (fill_q < FILL_W'(DEPTH)));
  a_held:       assert property (@(posedge clk) disable iff (rst_n !== 1'b1) held_q == (fill_q != '0));

endmodule
