module prq_bank_write_buffer #(
  parameter int DEPTH = 4
) (
  input  logic                       clock,
  input  logic                       reset,
  input  logic                       scan_en,

  // up to two pushes a cycle, first one older; the second writes a link only
  input  logic                       first_valid,
  input  logic [6:0]                 first_address,
  input  logic [2:0]                 first_groups,
  input  logic [62:0]                first_data,
  input  logic                       second_valid,
  input  logic [6:0]                 second_address,
  input  logic [6:0]                 second_link,

  // one write a cycle to the queue state SRAM
  output logic                       write_valid,
  output logic [6:0]                 write_address,
  output logic [2:0]                 write_groups,
  output logic [62:0]                write_data,

  // forwarding to the read whose data is out of the SRAM this cycle
  input  logic [6:0]                 read_address,
  input  logic [63:0]                read_data,
  output logic [63:0]                forward_data,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  import prq_pkg::*;

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // field groups: bit 0 config, bit 1 state, bit 2 link
  localparam logic [62:0] GROUP_CONFIG = QS_CONFIG_MASK[62:0];
  localparam logic [62:0] GROUP_STATE = QS_STATE_MASK[62:0];
  localparam logic [62:0] GROUP_LINK = QS_LINK_MASK[62:0];
  localparam logic [2:0]  LINK_ONLY = 3'b100;

  logic [POINTER_WIDTH-1:0] head;
  logic [DEPTH-1:0]         entry_clock;
  logic [DEPTH-1:0]         entry_load;
  logic [DEPTH-1:0]         entry_second;
  logic [6:0]               entry_address [DEPTH];
  logic [2:0]               entry_groups [DEPTH];
  logic [62:0]              entry_data [DEPTH];
  logic                     pop;

  // write port
  assign pop = (count != '0);
  assign write_valid = pop;
  assign write_address = entry_address[head];
  assign write_groups = entry_groups[head];
  assign write_data = entry_data[head];

  // entries load at the tail, the second push one place later
  always_comb begin
    logic [POINTER_WIDTH-1:0] tail;
    logic [POINTER_WIDTH-1:0] after_tail;
    tail = head + POINTER_WIDTH'(count);
    after_tail = tail + (first_valid ? POINTER_WIDTH'(1) : POINTER_WIDTH'(0));
    for (int i = 0; i < DEPTH; i++) begin
      entry_load[i] = (first_valid && tail == POINTER_WIDTH'(i)) || (second_valid && after_tail == POINTER_WIDTH'(i));
      entry_second[i] = second_valid && after_tail == POINTER_WIDTH'(i);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : entries
    prq_clock_gate gate (
      .clock       (clock),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clock (entry_clock[i])
    );

    logic [6:0]  address;
    logic [2:0]  groups;
    logic [62:0] data;

    // a link entry keeps the first push's other fields, which its groups mask
    always_ff @(posedge entry_clock[i]) begin
      data <= first_data;
      if (entry_second[i]) begin
        address <= second_address;
        groups <= LINK_ONLY;
        data[QS_LINK_LSB +: QS_LINK_WIDTH] <= second_link;
      end else begin
        address <= first_address;
        groups <= first_groups;
      end
    end

    assign entry_address[i] = address;
    assign entry_groups[i] = groups;
    assign entry_data[i] = data;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + (pop ? POINTER_WIDTH'(1) : POINTER_WIDTH'(0));
      count <= count + COUNT_WIDTH'(first_valid) + COUNT_WIDTH'(second_valid) - COUNT_WIDTH'(pop);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (32'(count) + 32'(first_valid) + 32'(second_valid) - 32'(pop) <= DEPTH) else $error("write buffer overflow");
    end
  end

  // the entry written at the last edge: the SRAM gave the old word to a read at that edge
  logic        written_valid;
  logic [6:0]  written_address;
  logic [2:0]  written_groups;
  logic [62:0] written_data;

  always_ff @(posedge clock) begin
    if (reset) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= pop;
    end
  end

  always_ff @(posedge clock) begin
    written_address <= write_address;
    written_groups <= write_groups;
    written_data <= write_data;
  end

  // forwarding, the youngest write of each field group wins
  // entries are matched in place and their ages compared, so that no data
  // word passes through a rotation
  logic [DEPTH-1:0]         match [3];
  logic [DEPTH-1:0]         youngest [3];
  logic [2:0]               hit;
  logic [62:0]              hit_config;
  logic [62:0]              hit_state;
  logic [62:0]              hit_link;

  always_comb begin
    logic [POINTER_WIDTH-1:0] age [DEPTH];
    logic                     in_use [DEPTH];
    logic                     same_address [DEPTH];
    for (int i = 0; i < DEPTH; i++) begin
      age[i] = POINTER_WIDTH'(i) - head;
      in_use[i] = COUNT_WIDTH'(age[i]) < count;
      same_address[i] = entry_address[i] == read_address;
    end
    for (int g = 0; g < 3; g++) begin
      for (int i = 0; i < DEPTH; i++) begin
        match[g][i] = in_use[i] & same_address[i] & entry_groups[i][g];
      end
      for (int i = 0; i < DEPTH; i++) begin
        youngest[g][i] = match[g][i];
        for (int j = 0; j < DEPTH; j++) begin
          if (j != i) begin
            youngest[g][i] = youngest[g][i] & ~(match[g][j] & (age[j] > age[i]));
          end
        end
      end
    end
  end

  always_comb begin
    hit = '0;
    hit_config = written_data;
    hit_state = written_data;
    hit_link = written_data;
    if (written_valid && written_address == read_address) begin
      hit = written_groups;
    end
    if (youngest[0] != '0) begin
      hit[0] = 1'b1;
      hit_config = '0;
    end
    if (youngest[1] != '0) begin
      hit[1] = 1'b1;
      hit_state = '0;
    end
    if (youngest[2] != '0) begin
      hit[2] = 1'b1;
      hit_link = '0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      hit_config = hit_config | ({63{youngest[0][i]}} & entry_data[i]);
      hit_state = hit_state | ({63{youngest[1][i]}} & entry_data[i]);
      hit_link = hit_link | ({63{youngest[2][i]}} & entry_data[i]);
    end
  end

  always_comb begin
    forward_data = read_data;
    if (hit[0]) begin
      forward_data[62:0] = (forward_data[62:0] & ~GROUP_CONFIG) | (hit_config & GROUP_CONFIG);
    end
    if (hit[1]) begin
      forward_data[62:0] = (forward_data[62:0] & ~GROUP_STATE) | (hit_state & GROUP_STATE);
    end
    if (hit[2]) begin
      forward_data[62:0] = (forward_data[62:0] & ~GROUP_LINK) | (hit_link & GROUP_LINK);
    end
  end

endmodule
