// Postponed-leaf buffer of one slot
module rt_leaf_buffer
  import rt_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     scan_en,
  input  logic                                     rst_n,
  input  logic                                     clear,
  input  logic [LEAF_ENTRIES-1:0]                  step_write,
  input  logic [LEAF_ENTRIES-1:0][LEAF_ENTRY_W-1:0] step_data,
  input  logic                                     pop_write,
  input  logic [LEAF_ENTRY_W-1:0]                  pop_data,
  input  logic                                     send,
  output logic [LEAF_ENTRIES-1:0]                  valid,
  output logic [LEAF_ENTRIES-1:0]                  valid_next,
  output logic [LEAF_ENTRY_W-1:0]                  send_data
);

  logic [LEAF_ENTRIES-1:0][LEAF_ENTRY_W-1:0] entry;
  logic [LEAF_ENTRIES-1:0]                   first_free;
  logic [LEAF_ENTRIES-1:0]                   first_valid;
  logic [LEAF_ENTRIES-1:0]                   all_below;
  logic [LEAF_ENTRIES-1:0]                   any_below;
  logic [LEAF_ENTRIES-1:0]                   pop_select;
  logic [LEAF_ENTRIES-1:0]                   entry_write;
  logic [LEAF_ENTRIES-1:0]                   entry_clk;

  // Find the entry a popped leaf goes to and the entry sent next
  always_comb begin
    all_below[0] = 1'b1;
    any_below[0] = 1'b0;
    for (int i = 1; i < LEAF_ENTRIES; i++) begin
      all_below[i] = all_below[i-1] & valid[i-1];
      any_below[i] = any_below[i-1] | valid[i-1];
    end
  end

  assign first_free = ~valid & all_below;
  assign first_valid = valid & ~any_below;

  assign pop_select = first_free & {LEAF_ENTRIES{pop_write}};

  // Apply the pop and the send last, because the phase vote selects them
  // A step writes only a free entry and a send frees only a full one.
  always_comb begin
    valid_next = valid | step_write;
    if (pop_write) begin
      valid_next = valid_next | first_free;
    end
    if (send) begin
      valid_next = valid_next & ~first_valid;
    end
    if (clear) begin
      valid_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // Entries, one clock gate each
  for (genvar i = 0; i < LEAF_ENTRIES; i++) begin : g_entry
    logic [LEAF_ENTRY_W-1:0] value;

    assign entry_write[i] = step_write[i] | pop_select[i];

    rt_cg u_cg (
      .clk(clk),
      .enable(entry_write[i] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (step_write[i]) begin
        value <= step_data[i];
      end else begin
        value <= pop_data;
      end
    end

    assign entry[i] = value;
  end

  // Send the lowest valid entry
  always_comb begin
    send_data = '0;
    for (int i = 0; i < LEAF_ENTRIES; i++) begin
      send_data = send_data | (entry[i] & {LEAF_ENTRY_W{first_valid[i]}});
    end
  end

  // Check that no write lands on a full entry
`ifndef SYNTHESIS
  // Arm the checks after four cycles of reset
  // Every reset of the tile lasts at least four cycles, and the partners'
  // credit state is reset with it. A shorter low pulse is a register
  // that has not been reset yet, as at power-up.
  // A scan shift loads every register with chain data and drives the
  // tile's inputs from the chains around it, so the checks are off while
  // scan_en is high and are armed again only by a reset after the shift.
  logic checks_armed;
  logic [1:0] reset_cycles;

  initial begin
    checks_armed = 1'b0;
    reset_cycles = 2'd0;
  end

  always @(posedge clk) begin
    if (scan_en) begin
      checks_armed <= 1'b0;
      reset_cycles <= 2'd0;
    end else if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n && !clear) begin
      a_write_free: assert ((step_write & valid) == '0);
      a_pop_room: assert (!pop_write || !(&valid));
      a_send_valid: assert (!send || (|valid));
      a_one_source: assert (!(pop_write && (|step_write)));
    end
  end
`endif

endmodule
