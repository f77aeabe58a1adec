// Node response buffer and node credits
module rt_node_rsp_buf
  import rt_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        array_reset,
  input  logic                                        tile_reset,
  input  logic                                        tiles_running,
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

  output logic [NRSP_DEPTH-1:0]                       entry_valid,
  output logic [NRSP_DEPTH-1:0][TILE_W-1:0]           entry_tile,
  output logic [NRSP_DEPTH-1:0][SLOT_W-1:0]           entry_slot,
  output logic [NRSP_DEPTH-1:0][NODE_W-1:0]           entry_data,
  output logic [NRSP_DEPTH-1:0][NRSP_DEPTH-1:0]       entry_older,
  input  logic [NRSP_DEPTH-1:0]                       entry_free,

  output logic                                        bad_tag,
  output logic                                        node_in
);

  localparam int OWED_W = $clog2(NRSP_DEPTH + 1);

  logic [6:0] tag_index;
  logic tag_ok;
  logic write;
  logic drop;
  logic [NRSP_DEPTH-1:0] write_entry;
  logic [NRSP_DEPTH-1:0] valid_q;
  logic [NRSP_DEPTH-1:0][NRSP_DEPTH-1:0] older_q;
  logic clear_valid_q;
  logic [6:0] clear_index_q;
  logic started_q;
  logic [OWED_W-1:0] owed_q;
  logic [1:0] freed;
  logic credit_q;
  logic issue_credit;
  logic bad_tag_q;
  logic node_in_q;

  // Check the tag against the table, and against the clear still on its way
  assign tag_index = node_rsp_tag[TAG_W-1:1];
  assign tag_ok = !node_rsp_tag[0]
               && outstanding[tag_index]
               && !(clear_valid_q && clear_index_q == tag_index);

  // Write a good response into the lowest free entry. Drop it while the tiles are
  // in reset, and while answers to requests of reset tiles are still coming back.
  assign write = node_rsp_valid && tag_ok && !tile_reset && !orphans;
  assign drop = node_rsp_valid && !write;

  always_comb begin
    write_entry = '0;
    for (int entry = NRSP_DEPTH - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        write_entry = '0;
        write_entry[entry] = write;
      end
    end
  end

  // Entry valid bits and tags
  always_ff @(posedge clk) begin
    if (array_reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~entry_free) | write_entry;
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

    // Hold the line on a gated clock
    rt_cg u_cg (
      .clk(clk),
      .enable(write_entry[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= node_rsp_data;
    end

    assign entry_data[entry] = line_q;

    // Age matrix: older_q[a][b] is set when entry a was written before entry b
    for (genvar other = 0; other < NRSP_DEPTH; other++) begin : g_age
      if (other == entry) begin : g_self
        assign older_q[entry][other] = 1'b0;
      end else begin : g_pair
        logic older_bit_q;

        always_ff @(posedge clk) begin
          if (array_reset) begin
            older_bit_q <= 1'b0;
          end else if (write_entry[other]) begin
            older_bit_q <= valid_q[entry] && !entry_free[entry];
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

  // Clear the tag in the table one cycle later
  always_ff @(posedge clk) begin
    if (array_reset) begin
      clear_valid_q <= 1'b0;
    end else begin
      clear_valid_q <= node_rsp_valid && tag_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (node_rsp_valid && tag_ok) begin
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

  assign freed = 2'(|entry_free) + 2'(drop);
  assign issue_credit = started_q && tiles_running && owed_q != '0;

  always_ff @(posedge clk) begin
    if (array_reset) begin
      owed_q <= OWED_W'(NRSP_DEPTH);
      credit_q <= 1'b0;
    end else begin
      owed_q <= owed_q + OWED_W'(freed) - OWED_W'(issue_credit);
      credit_q <= issue_credit;
    end
  end

  // Events for the status register and counters
  always_ff @(posedge clk) begin
    if (array_reset) begin
      bad_tag_q <= 1'b0;
      node_in_q <= 1'b0;
    end else begin
      bad_tag_q <= node_rsp_valid && !tag_ok;
      node_in_q <= write;
    end
  end

  assign node_rsp_credit = credit_q;
  assign clear_valid = clear_valid_q;
  assign clear_index = clear_index_q;
  assign entry_valid = valid_q;
  assign entry_older = older_q;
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
      assert (!write || !(&valid_q));
      assert ((entry_free & ~valid_q) == '0);
      assert ($countones(entry_free) <= 1);
      assert (owed_q <= OWED_W'(NRSP_DEPTH));
      assert ((OWED_W+2)'(credits_at_cache) + (OWED_W+2)'(credit_q) + (OWED_W+2)'(owed_q) + (OWED_W+2)'($countones(valid_q))
              == (OWED_W+2)'(NRSP_DEPTH));
    end
  end
`endif

endmodule
