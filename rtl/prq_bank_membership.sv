module prq_bank_membership (
  input  logic       clock,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       write,
  input  logic [6:0] write_index,
  input  logic       write_listed,
  input  logic       write_held,

  input  logic [6:0] read_index,
  output logic       read_listed,
  output logic       read_held
);

  // writes land one edge later, so the late write data does not drive 128 flops directly
  logic       pending;
  logic [6:0] pending_index;
  logic [1:0] pending_value;

  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= write;
    end
  end

  always_ff @(posedge clock) begin
    pending_index <= write_index;
    pending_value <= {write_held, write_listed};
  end

  logic [1:0] value;
  logic [1:0] entry [128];

  // reset opens every gate and writes zero, IDLE without a held word
  assign value = reset ? 2'b00 : pending_value;

  for (genvar i = 0; i < 128; i++) begin : queues
    logic       load;
    logic       queue_clock;
    logic [1:0] data;

    assign load = reset | (pending & (pending_index == 7'(i)));

    prq_clock_gate gate (
      .clock       (clock),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clock (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      data <= value;
    end

    assign entry[i] = data;
  end

  // a read sees the pending write
  assign {read_held, read_listed} = (pending && pending_index == read_index) ? pending_value : entry[read_index];

endmodule
