// AXI4-Lite master on clk_axi
module rt_axi_master (
  input  logic        clk,
  input  logic        axi_edge,
  input  logic        s_axi_aresetn,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [31:0] s_axi_wdata,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  output logic [11:0] s_axi_araddr,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready
);

  import rt_tb_pkg::*;

  localparam int IDLE = 0;
  localparam int REQUEST = 1;
  localparam int RESPONSE = 2;
  localparam int SPLIT_FIRST = 3;
  localparam int SPLIT_GAP = 4;
  localparam int SPLIT_SECOND = 5;
  localparam int TIMEOUT_CYCLES = 800;

  // Channel state, stepped by the clocked block below
  int write_state;
  int read_state;
  longint write_accept_cycle;
  longint read_accept_cycle;
  longint write_start_cycle;
  longint read_start_cycle;

  // Requests from the tasks
  bit write_go;
  bit read_go;
  bit go_at_once;
  bit go_together;
  bit write_hold;
  bit read_hold;
  bit clear_request;
  bit split;
  bit split_data_first;
  int split_gap;
  int split_left;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [11:0] read_address;

  // Outcomes for the tasks
  bit write_done;
  bit read_done;
  logic [1:0] write_result;
  logic [1:0] read_result;
  logic [31:0] read_value;

  initial begin
    write_state = IDLE;
    read_state = IDLE;
    write_accept_cycle = 0;
    read_accept_cycle = 0;
    write_start_cycle = 0;
    read_start_cycle = 0;
    write_go = 0;
    read_go = 0;
    go_at_once = 0;
    go_together = 0;
    write_hold = 0;
    read_hold = 0;
    clear_request = 0;
    split = 0;
    split_data_first = 0;
    split_gap = 0;
    split_left = 0;
    write_address = '0;
    write_data = '0;
    read_address = '0;
    write_done = 0;
    read_done = 0;
    write_result = '0;
    read_result = '0;
    read_value = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 0;
    s_axi_wdata = '0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = '0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  end

  // Step both channels, starting a request at any edge when asked at once, else at a clk_axi edge
  always @(posedge clk) begin
    automatic bit start;
    automatic bit write_taken;
    automatic bit read_taken;

    if (clear_request) begin
      clear_request = 0;
      write_state = IDLE;
      read_state = IDLE;
      write_go = 0;
      read_go = 0;
      s_axi_awvalid <= 0;
      s_axi_wvalid <= 0;
      s_axi_bready <= 0;
      s_axi_arvalid <= 0;
      s_axi_rready <= 0;
    end else begin
      start = axi_edge || go_at_once;
      write_taken = 0;
      read_taken = 0;

      // Responses that nobody asked for
      if (axi_edge && checks_on && s_axi_aresetn) begin
        if (s_axi_bvalid && write_state != RESPONSE) begin
          fail("write response with no write waiting");
        end
        if (s_axi_rvalid && read_state != RESPONSE) begin
          fail("read data with no read waiting");
        end
      end

      // Write channel
      if (axi_edge && write_state == RESPONSE) begin
        if (cycle == write_accept_cycle + 2 && !s_axi_bvalid) begin
          fail("no write response in the clk_axi cycle after the write was accepted");
        end
        if (s_axi_bvalid && s_axi_bready) begin
          write_result = s_axi_bresp;
          write_done = 1;
          write_state = IDLE;
          s_axi_bready <= 0;
        end
      end
      // Raise the second channel of a split write split_gap clk_axi edges after the first is taken
      if (axi_edge && write_state == SPLIT_SECOND) begin
        if (split_data_first ? s_axi_awready : s_axi_wready) begin
          write_taken = 1;
          write_accept_cycle = cycle;
          write_state = RESPONSE;
          s_axi_awvalid <= 0;
          s_axi_wvalid <= 0;
        end else if (cycle - write_start_cycle > TIMEOUT_CYCLES) begin
          fail($sformatf("split write to %h: second channel never accepted", write_address));
          write_state = IDLE;
          write_result = 2'b11;
          write_done = 1;
          s_axi_awvalid <= 0;
          s_axi_wvalid <= 0;
        end
      end else if (axi_edge && write_state == SPLIT_GAP) begin
        if (split_left == 0) begin
          write_state = SPLIT_SECOND;
          s_axi_awvalid <= split_data_first;
          s_axi_wvalid <= !split_data_first;
        end else begin
          split_left--;
        end
      end else if (axi_edge && write_state == SPLIT_FIRST) begin
        if (split_data_first ? s_axi_wready : s_axi_awready) begin
          s_axi_awvalid <= 0;
          s_axi_wvalid <= 0;

          // Invert the payload of the channel just taken, since it is free while its valid is low
          if (split_data_first) begin
            s_axi_wdata <= ~write_data;
          end else begin
            s_axi_awaddr <= ~write_address;
          end

          // Raise the other channel
          if (split_gap == 0) begin
            write_state = SPLIT_SECOND;
            s_axi_awvalid <= split_data_first;
            s_axi_wvalid <= !split_data_first;
          end else begin
            write_state = SPLIT_GAP;
            split_left = split_gap - 1;
          end
        end else if (cycle - write_start_cycle > TIMEOUT_CYCLES) begin
          fail($sformatf("split write to %h: first channel never accepted", write_address));
          write_state = IDLE;
          write_result = 2'b11;
          write_done = 1;
          s_axi_awvalid <= 0;
          s_axi_wvalid <= 0;
        end
      end
      if (axi_edge && write_state == REQUEST) begin
        if (s_axi_awready != s_axi_wready) begin
          fail($sformatf("write to %h: AWREADY %b and WREADY %b differ", write_address, s_axi_awready, s_axi_wready));
        end
        if (s_axi_awready && s_axi_wready) begin
          write_taken = 1;
          write_accept_cycle = cycle;
          write_state = RESPONSE;
          s_axi_awvalid <= 0;
          s_axi_wvalid <= 0;
        end else if (cycle - write_start_cycle > TIMEOUT_CYCLES) begin
          fail($sformatf("write to %h never accepted", write_address));
          write_state = IDLE;
          write_result = 2'b11;
          write_done = 1;
          s_axi_awvalid <= 0;
          s_axi_wvalid <= 0;
        end
      end
      if (write_state == RESPONSE) begin
        s_axi_bready <= !write_hold;
        if (cycle - write_accept_cycle > TIMEOUT_CYCLES) begin
          fail($sformatf("write to %h never answered", write_address));
          write_state = IDLE;
          write_result = 2'b11;
          write_done = 1;
          s_axi_bready <= 0;
        end
      end

      // Read channel
      if (axi_edge && read_state == RESPONSE) begin
        if (cycle == read_accept_cycle + 2 && !s_axi_rvalid) begin
          fail("no read data in the clk_axi cycle after the read was accepted");
        end
        if (s_axi_rvalid && s_axi_rready) begin
          read_result = s_axi_rresp;
          read_value = s_axi_rdata;
          read_done = 1;
          read_state = IDLE;
          s_axi_rready <= 0;
        end
      end
      if (axi_edge && read_state == REQUEST) begin
        if (s_axi_arready) begin
          read_taken = 1;
          read_accept_cycle = cycle;
          read_state = RESPONSE;
          s_axi_arvalid <= 0;
        end else if (cycle - read_start_cycle > TIMEOUT_CYCLES) begin
          fail($sformatf("read of %h never accepted", read_address));
          read_state = IDLE;
          read_result = 2'b11;
          read_done = 1;
          s_axi_arvalid <= 0;
        end
      end
      if (read_state == RESPONSE) begin
        s_axi_rready <= !read_hold;
        if (cycle - read_accept_cycle > TIMEOUT_CYCLES) begin
          fail($sformatf("read of %h never answered", read_address));
          read_state = IDLE;
          read_result = 2'b11;
          read_done = 1;
          s_axi_rready <= 0;
        end
      end

      // A write and a read sent together must be taken together
      if (go_together && (write_taken || read_taken)) begin
        go_together = 0;
        if (!(write_taken && read_taken)) begin
          fail("a write and a read presented together were not taken in the same cycle");
        end
      end

      // Start new requests
      if (start && write_go && write_state == IDLE && (!go_together || (read_go && read_state == IDLE))) begin
        write_go = 0;
        write_start_cycle = cycle;
        s_axi_awaddr <= write_address;
        s_axi_wdata <= write_data;
        if (split) begin
          write_state = SPLIT_FIRST;
          s_axi_awvalid <= !split_data_first;
          s_axi_wvalid <= split_data_first;
        end else begin
          write_state = REQUEST;
          s_axi_awvalid <= 1;
          s_axi_wvalid <= 1;
        end
      end
      if (start && read_go && read_state == IDLE) begin
        read_go = 0;
        read_state = REQUEST;
        read_start_cycle = cycle;
        s_axi_araddr <= read_address;
        s_axi_arvalid <= 1;
      end
      if (start) begin
        go_at_once = 0;
      end
    end
  end

  // Drop every request and response, as the master does in its own reset
  task automatic clear();
    clear_request = 1;
    @(negedge clk);
  endtask

  // Present a write and return once it is accepted, leaving its response for write_response
  // With at_once the request goes out at the next clk edge rather than the next clk_axi edge.
  task automatic write_request(input logic [11:0] address, input logic [31:0] data, input bit at_once);
    write_address = address;
    write_data = data;
    write_hold = 1;
    write_done = 0;
    go_at_once = at_once;
    split = 0;
    write_go = 1;
    @(negedge clk);
    while (write_go || write_state == REQUEST) begin
      @(negedge clk);
    end
  endtask

  task automatic write_response(output logic [1:0] response);
    write_hold = 0;
    while (!write_done) begin
      @(negedge clk);
    end
    response = write_result;
  endtask

  task automatic read_request(input logic [11:0] address, input bit at_once);
    read_address = address;
    read_hold = 1;
    read_done = 0;
    go_at_once = at_once;
    read_go = 1;
    @(negedge clk);
    while (read_go || read_state == REQUEST) begin
      @(negedge clk);
    end
  endtask

  task automatic read_response(output logic [31:0] data, output logic [1:0] response);
    read_hold = 0;
    while (!read_done) begin
      @(negedge clk);
    end
    data = read_value;
    response = read_result;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    write_request(address, data, 0);
    write_response(response);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_request(address, 0);
    read_response(data, response);
  endtask

  // Offer the write address and the write data on different clk_axi edges. The first channel is
  // taken alone, and the second rises gap edges after that, or on the same edge for a gap of zero.
  task automatic write_split(input logic [11:0] address, input logic [31:0] data, input bit data_first,
                             input int gap, output logic [1:0] response);
    write_address = address;
    write_data = data;
    write_hold = 0;
    write_done = 0;
    go_at_once = 0;
    split = 1;
    split_data_first = data_first;
    split_gap = gap;
    write_go = 1;
    while (!write_done) begin
      @(negedge clk);
    end
    split = 0;
    response = write_result;
  endtask

  // Present a write and a read in the same cycle
  task automatic write_and_read(input logic [11:0] write_to, input logic [31:0] data,
                                input logic [11:0] read_from, output logic [31:0] read_data);
    logic [1:0] write_status;
    logic [1:0] read_status;

    write_address = write_to;
    write_data = data;
    read_address = read_from;
    write_hold = 0;
    read_hold = 0;
    write_done = 0;
    read_done = 0;
    split = 0;
    go_together = 1;
    write_go = 1;
    read_go = 1;
    while (!(write_done && read_done)) begin
      @(negedge clk);
    end
    read_data = read_value;
    if (write_result != 2'b00 || read_result != 2'b00) begin
      fail($sformatf("write and read together: BRESP %b RRESP %b", write_result, read_result));
    end
  endtask

endmodule
