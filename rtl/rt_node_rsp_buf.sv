// Node response buffer and node credits
module rt_node_rsp_buf
  import rt_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        array_reset,
  input  logic                                        tile_reset,
  input  logic                                        scan_en,

  input  logic                                        node_req_ready,
  input  logic                                        node_rsp_valid,
  input  logic [TAG_W-1:0]                            node_rsp_tag,
  input  logic [NODE_W-1:0]                           node_rsp_data,
  output logic                                        node_rsp_credit,

  input  logic [127:0]                                outstanding,
  input  logic                                        orphans,
  output logic                                        clear_valid,
  output logic [6:0]                                  clear_index,

  input  logic                                        bypass,
  output logic                                        port_open,
  output logic                                        port_good,

  output logic [NRSP_DEPTH-1:0]                       entry_valid,
  output logic [NRSP_DEPTH-1:0]                       entry_write,
  output logic [NRSP_DEPTH-1:0][TILE_W-1:0]           entry_tile,
  output logic [NRSP_DEPTH-1:0][SLOT_W-1:0]           entry_slot,
  output logic [NRSP_DEPTH-1:0][NODE_W-1:0]           entry_data,
  output logic [NRSP_DEPTH-1:0][NRSP_DEPTH-1:0]       entry_older,
  input  logic [NRSP_DEPTH-1:0]                       entry_free,

  output logic                                        response_expected,
  output logic                                        bad_tag,
  output logic                                        node_in
);

  localparam int OWED_W = $clog2(NRSP_DEPTH + 1);

  logic [6:0] tag_index;
  logic [127:0] clearing;
  logic [127:0] live;
  logic tag_ok;
  logic open;
  logic capture;
  logic [NRSP_DEPTH-1:0] free_entry;
  logic [NRSP_DEPTH-1:0] write_entry;
  logic expected;
  logic [NRSP_DEPTH-1:0] written_q;
  logic [NRSP_DEPTH-1:0] kill;
  logic [NRSP_DEPTH-1:0] valid_q;
  logic [NRSP_DEPTH-1:0] valid;
  logic [NRSP_DEPTH-1:0][NRSP_DEPTH-1:0] older_q;
  logic clear_valid_q;
  logic [6:0] clear_index_q;
  logic port_valid_q;
  logic port_live_q;
  logic port_bypass_q;
  logic port_free;
  logic started_q;
  logic [OWED_W-1:0] owed_q;
  logic credit_q;
  logic issue_credit;
  logic bad_tag_q;
  logic node_in_q;

  // Check the tag against the table, less the clear still on its way. The
  // tag comes late in the cycle after the port's input delay, so the table is
  // masked from registers first, and the lookup goes into one register alone.
  // A response is taken onto the bus or into an entry before the check, and
  // the registered outcome takes it back in the next cycle, before the bus
  // reaches the row registers and before the entry can be selected.
  assign tag_index = node_rsp_tag[TAG_W-1:1];

  always_comb begin
    clearing = '0;
    clearing[clear_index_q] = clear_valid_q;
  end

  assign live = outstanding & ~clearing;
  assign tag_ok = !node_rsp_tag[0] && live[tag_index];

  // Drop every response while the tiles are in reset, and while answers to
  // requests of reset tiles are still coming back
  assign open = !tile_reset && !orphans;
  assign capture = node_rsp_valid && !bypass && open;
  assign port_open = open;
  assign port_good = clear_valid_q;

  always_comb begin
    free_entry = '0;
    for (int entry = NRSP_DEPTH - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        free_entry = '0;
        free_entry[entry] = 1'b1;
      end
    end
  end

  // Every response takes the tag and age of the lowest free entry, and the
  // line when it does not go straight onto the bus. An entry left invalid is
  // rewritten by the next response.
  assign write_entry = free_entry & {NRSP_DEPTH{node_rsp_valid}};

  // Open the line clocks only while a request is outstanding, since a response
  // comes only against one. The enable is taken from registers alone: the port
  // arrives too late for a gate whose clock runs ahead of its registers'.
  assign expected = |outstanding;

  // Entry valid bits, less an entry written in the last cycle with a bad tag
  assign kill = written_q & {NRSP_DEPTH{!clear_valid_q}};
  assign valid = valid_q & ~kill;

  always_ff @(posedge clk) begin
    if (array_reset) begin
      valid_q <= '0;
      written_q <= '0;
    end else begin
      valid_q <= (valid & ~entry_free) | (free_entry & {NRSP_DEPTH{capture}});
      written_q <= free_entry & {NRSP_DEPTH{capture}};
    end
  end

  for (genvar entry = 0; entry < NRSP_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [TILE_W+SLOT_W-1:0] entry_tag_q;
    logic [NODE_W-1:0] line_q;

    always_ff @(posedge clk) begin
      if (write_entry[entry]) begin
        entry_tag_q <= tag_index;
      end
    end

    // Load the line of the free entry on every cycle that a response can come
    rt_cg u_cg (
      .clk(clk),
      .enable(free_entry[entry] && expected),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= node_rsp_data;
    end

    assign entry_data[entry] = line_q;

    // Age matrix: older_q[a][b] is set when entry a was written before entry b.
    // A write sets the whole row and column of its entry.
    for (genvar other = 0; other < NRSP_DEPTH; other++) begin : g_age
      if (other == entry) begin : g_self
        assign older_q[entry][other] = 1'b0;
      end else begin : g_pair
        logic older_bit_q;

        always_ff @(posedge clk) begin
          if (array_reset) begin
            older_bit_q <= 1'b0;
          end else if (write_entry[other]) begin
            older_bit_q <= valid[entry] && !entry_free[entry];
          end else if (write_entry[entry]) begin
            older_bit_q <= 1'b0;
          end
        end

        assign older_q[entry][other] = older_bit_q;
      end
    end

    assign entry_tile[entry] = entry_tag_q[TILE_W+SLOT_W-1:SLOT_W];
    assign entry_slot[entry] = entry_tag_q[SLOT_W-1:0];
  end

  // Keep the outcome of the response for the next cycle, and clear its tag in
  // the table then
  always_ff @(posedge clk) begin
    if (array_reset) begin
      clear_valid_q <= 1'b0;
      port_valid_q <= 1'b0;
      port_live_q <= 1'b0;
      port_bypass_q <= 1'b0;
    end else begin
      clear_valid_q <= node_rsp_valid && tag_ok;
      port_valid_q <= node_rsp_valid;
      port_live_q <= open;
      port_bypass_q <= bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (node_rsp_valid) begin
      clear_index_q <= tag_index;
    end
  end

  // Credits: start once the cache shows ready, then one pulse per cycle while any is owed
  always_ff @(posedge clk) begin
    if (array_reset) begin
      started_q <= 1'b0;
    end else if (node_req_ready) begin
      started_q <= 1'b1;
    end
  end

  // A response frees its credit at once unless it takes an entry: when it goes
  // straight onto the bus, and when it is dropped. It is counted in the next
  // cycle from the registered outcome, and may go out in that cycle, as early
  // as if it had been counted at once.
  assign port_free = port_valid_q && (port_bypass_q || !(clear_valid_q && port_live_q));
  assign issue_credit = started_q && !tile_reset && (owed_q != '0 || port_free);

  always_ff @(posedge clk) begin
    if (array_reset) begin
      owed_q <= OWED_W'(NRSP_DEPTH);
      credit_q <= 1'b0;
    end else begin
      owed_q <= owed_q + OWED_W'(|entry_free) + OWED_W'(port_free) - OWED_W'(issue_credit);
      credit_q <= issue_credit;
    end
  end

  // Events for the status register and counters
  always_ff @(posedge clk) begin
    if (array_reset) begin
      bad_tag_q <= 1'b0;
      node_in_q <= 1'b0;
    end else begin
      bad_tag_q <= port_valid_q && !clear_valid_q;
      node_in_q <= clear_valid_q && port_live_q;
    end
  end

  assign node_rsp_credit = credit_q;
  assign clear_valid = clear_valid_q;
  assign clear_index = clear_index_q;
  assign entry_valid = valid;
  assign entry_write = write_entry;
  assign entry_older = older_q;
  assign response_expected = expected;
  assign bad_tag = bad_tag_q;
  assign node_in = node_in_q;

`ifndef SYNTHESIS
  // Arm the checks once the reset has been seen
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (array_reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Conservation of node credits: at the cache, on the wire, held and owed
  logic [OWED_W:0] credits_at_cache;

  always @(posedge clk) begin
    if (array_reset) begin
      credits_at_cache <= '0;
    end else begin
      credits_at_cache <= credits_at_cache + (OWED_W+1)'(credit_q) - (OWED_W+1)'(node_rsp_valid);
    end
  end

  always @(posedge clk) begin
    if (checks_armed && !array_reset) begin
      assert (!node_rsp_valid || credits_at_cache != '0);
      assert (!(node_rsp_valid && !bypass) || !(&valid_q));
      assert ((entry_free & ~valid) == '0);
      assert ($countones(entry_free) <= 1);
      assert (!(bypass && (|entry_free)));
      assert (owed_q <= OWED_W'(NRSP_DEPTH));
      assert ((OWED_W+2)'(credits_at_cache) + (OWED_W+2)'(credit_q) + (OWED_W+2)'(owed_q) + (OWED_W+2)'(port_free)
              + (OWED_W+2)'($countones(valid)) == (OWED_W+2)'(NRSP_DEPTH));
    end
  end
`endif

endmodule
