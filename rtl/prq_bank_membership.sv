module prq_bank_membership (
  input  logic       clock,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       write,
  input  logic [6:0] write_index,
  input  logic [1:0] write_state,
  input  logic       write_held,

  input  logic [6:0] read_index,
  output logic [1:0] read_state,
  output logic       read_held,

  input  logic [6:0] walk_index,
  output logic       walk_held
);

  // writes land one edge later, so the late write data does not drive 128 flops directly
  logic       pending;
  logic [6:0] pending_index;
  logic [2:0] pending_value;

  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= write;
    end
  end

  always_ff @(posedge clock) begin
    pending_index <= write_index;
    pending_value <= {write_held, write_state};
  end

  logic [2:0] value;
  logic [2:0] entry [128];

  // reset opens every gate and writes zero, IDLE without a held word
  assign value = reset ? 3'b000 : pending_value;

  for (genvar i = 0; i < 128; i++) begin : queues
    logic       load;
    logic       queue_clock;
    logic [2:0] data;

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
  assign {read_held, read_state} = (pending && pending_index == read_index) ? pending_value : entry[read_index];

  // the held bit of the queue that a walk step beside the main op returns
  assign walk_held = (pending && pending_index == walk_index) ? pending_value[2] : entry[walk_index][2];

endmodule
