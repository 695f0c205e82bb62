// March C- engine over every macro of the partition in parallel.
module fmu_part_bist
  import fmu_pkg::*;
(
  input  logic                              clk,              // BIST gate
  input  logic                              rst_n,
  input  logic                              start,            // registered bist_start
  input  logic [SURFACE_SLOTS*RECORD_W-1:0] read_records,     // P1 register, unmasked in a BIST read
  output logic                              read_request,     // to the macro pin registers at the next edge
  output logic                              write_request,
  output logic [PIXEL_W-1:0]                address,
  output logic                              write_data,
  output logic                              read_issued,      // a BIST read is at the macro pins
  output logic                              write_issued,
  output logic                              read_in_flight,   // its data reaches P1 at the next edge
  output logic                              running,
  output logic                              finish,
  output logic                              done,
  output logic                              fail
);

  // MARCH ELEMENTS
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       active;
  logic [2:0] element;
  logic       phase;                                   // 0 read, 1 write, in elements 1 to 4
  logic       two_operations;
  logic       descending;
  logic       expect_one;
  logic       advance;
  logic       last_address;

  assign two_operations = element != 3'd0 && element != LAST_ELEMENT;
  assign descending     = element == 3'd3 || element == 3'd4;
  assign expect_one     = element == 3'd2 || element == 3'd4;
  assign write_data     = element == 3'd1 || element == 3'd3;
  assign read_request   = active && (element == LAST_ELEMENT || (two_operations && !phase));
  assign write_request  = active && (element == 3'd0 || (two_operations && phase));
  assign advance        = !two_operations || phase;
  assign last_address   = descending ? address == '0 : address == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      element <= '0;
      phase   <= 1'b0;
      address <= '0;
    end else if (start) begin
      active  <= 1'b1;
      element <= '0;
      phase   <= 1'b0;
      address <= '0;
    end else if (active) begin
      phase <= two_operations && !phase;
      if (advance && last_address && element == LAST_ELEMENT) begin
        active <= 1'b0;
      end else if (advance && last_address) begin
        element <= element + 1'b1;
        address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
      end else if (advance && descending) begin
        address <= address - 1'b1;
      end else if (advance) begin
        address <= address + 1'b1;
      end
    end
  end

  // READ COMPARE
  // A read reaches the macro pins one edge after its request and P1 two edges later, where it is compared.
  logic       read_compare;
  logic [2:0] expect_pipe;
  logic       error;
  logic       mismatch;

  assign mismatch = |(read_records ^ {(SURFACE_SLOTS*RECORD_W){expect_pipe[2]}});

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_issued    <= 1'b0;
      write_issued   <= 1'b0;
      read_in_flight <= 1'b0;
      read_compare   <= 1'b0;
    end else begin
      read_issued    <= read_request;
      write_issued   <= write_request;
      read_in_flight <= read_issued;
      read_compare   <= read_in_flight;
    end
  end

  always_ff @(posedge clk) begin
    expect_pipe <= {expect_pipe[1:0], expect_one};
  end

  // RUN STATUS
  assign finish = running && !active && !read_issued && !read_in_flight && !read_compare;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      error   <= 1'b0;
      done    <= 1'b0;
      fail    <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      error   <= 1'b0;
      done    <= 1'b0;
      fail    <= 1'b0;
    end else if (finish) begin
      running <= 1'b0;
      done    <= 1'b1;
      fail    <= error;
    end else if (read_compare && mismatch) begin
      error <= 1'b1;
    end
  end

endmodule
