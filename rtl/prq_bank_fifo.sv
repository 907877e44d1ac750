module prq_bank_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       scan_en,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,

  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [DEPTH-1:0]         entry_clock;
  logic [WIDTH-1:0]         entry [DEPTH];

  // entries, one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : entries
    logic load;

    assign load = push & (write_pointer == POINTER_WIDTH'(i));

    prq_clock_gate gate (
      .clock       (clock),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clock (entry_clock[i])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clock[i]) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  assign head_data = entry[read_pointer];

  // pointers and count
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(push && !pop && count == COUNT_WIDTH'(DEPTH))) else $error("fifo overflow");
      assert (!(pop && count == '0)) else $error("fifo underflow");
    end
  end

endmodule
