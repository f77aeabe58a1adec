// Box test bound of one child
module rt_box_child (
  input  logic [16:0]      interval,
  input  logic [2:0][16:0] value,
  input  logic [2:0]       beyond,
  input  logic [2:0]       negative,
  input  logic [2:0]       sloped,
  output logic [16:0]      bound,
  output logic             fail
);

  logic [3:0][18:0] key;
  logic [3:0]       wins;
  logic [18:0]      largest;
  logic [2:0]       passes;

  // Rank the codes by a key of region and value
  // Saturation keeps order, so the largest code is found before it is
  // saturated. Region 0 holds codes below the 17-bit range and axes without
  // plane codes, which never win against the interval, region 1 the codes
  // within it and region 2 those above. The value's sign bit is flipped so
  // that the key compares unsigned.
  assign key[0] = {2'd1, ~interval[16], interval[15:0]};

  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic [1:0] region;

    always_comb begin
      region = 2'd1;
      if (beyond[a]) begin
        region = negative[a] ? 2'd0 : 2'd2;
      end
      if (!sloped[a]) begin
        region = 2'd0;
      end
    end

    assign key[a+1] = {region, ~value[a][16], value[a][15:0]};

    // The origin check of an axis without plane codes passes below -2^15
    assign passes[a] = beyond[a] ? negative[a] : value[a][16:15] == 2'b10;
  end

  assign fail = |(~sloped & ~passes);

  // Take the largest key, the lowest index among equals, comparing all pairs at once
  for (genvar i = 0; i < 4; i++) begin : g_key
    logic [3:0] beats;

    for (genvar j = 0; j < 4; j++) begin : g_other
      if (j < i) begin : g_earlier
        assign beats[j] = key[i] > key[j];
      end else if (j > i) begin : g_later
        assign beats[j] = key[i] >= key[j];
      end else begin : g_self
        assign beats[j] = 1'b1;
      end
    end

    assign wins[i] = &beats;
  end

  always_comb begin
    largest = '0;
    for (int i = 0; i < 4; i++) begin
      largest = largest | (key[i] & {19{wins[i]}});
    end
  end

  // Saturate the largest code at 2^15
  always_comb begin
    bound = {~largest[16], largest[15:0]};
    if (largest[18] || (largest[17] && largest[16] && largest[15] && largest[14:0] != 15'd0)) begin
      bound = 17'h08000;
    end
    if (!largest[18] && !largest[17]) begin
      bound = 17'h18000;
    end
    if (largest[17] && largest[16:15] == 2'b00) begin
      bound = 17'h18000;
    end
  end

endmodule
