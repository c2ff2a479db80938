module ekf_fma (
  input  logic        clk,
  input  logic        issue,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_c,
  input  logic        negate_product,
  input  logic        negate_addend,
  output logic [31:0] result
);

  // product rows are 52 bits wide and the sum datapath 78 bits, two more than
  // the 76 that hold any exact sum, so that the anticipator never sees an overflow
  localparam int PRODUCT_BITS = 52;
  localparam int SUM_BITS = 78;
  localparam int MAG_BITS = 75;
  localparam int NORM_BITS = 76;
  localparam int ALIGN_BITS = 98;
  localparam int BOOTH_ROWS = 13;

  // the booth rows sum to the product plus 2^25 (4^13 - 1) / 3, which this row takes off
  localparam logic [SUM_BITS-1:0] PRODUCT_OFFSET = 78'h3FFF_FFFD_5555_5600_0000;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  localparam int TREE1_ROWS = BOOTH_ROWS;
  localparam int TREE1_LEVELS = 3;
  localparam int STAGE1_ROWS = rows_after(TREE1_ROWS, TREE1_LEVELS);
  localparam int TREE2_ROWS = STAGE1_ROWS + 2;
  localparam int TREE2_LEVELS = 3;
  localparam int TABLE_ROWS = BOOTH_ROWS;
  localparam int TOP_ROW_SHIFT = 2 * (BOOTH_ROWS - 1);

  // constant bits of the compressed rows, as {known, value}, so that they get no flop
  function automatic logic [2*SUM_BITS-1:0] compress_known(input logic [2*SUM_BITS-1:0] rows [TABLE_ROWS],
                                                           input int count, input int levels, input int index);
    logic [2*SUM_BITS-1:0] table_rows [TABLE_ROWS];
    logic [SUM_BITS-1:0] known [3];
    logic [SUM_BITS-1:0] ones [3];
    logic [SUM_BITS-1:0] zeros [3];
    logic [SUM_BITS-1:0] carry_ones;
    logic [SUM_BITS-1:0] carry_zeros;
    logic [SUM_BITS-1:0] sum_known;
    int groups;

    table_rows = rows;
    for (int level = 0; level < levels; level++) begin
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        for (int input_row = 0; input_row < 3; input_row++) begin
          known[input_row] = table_rows[3*group+input_row][2*SUM_BITS-1:SUM_BITS];
          ones[input_row] = known[input_row] & table_rows[3*group+input_row][SUM_BITS-1:0];
          zeros[input_row] = known[input_row] & ~table_rows[3*group+input_row][SUM_BITS-1:0];
        end
        sum_known = known[0] & known[1] & known[2];
        carry_ones = (ones[0] & ones[1]) | (ones[0] & ones[2]) | (ones[1] & ones[2]);
        carry_zeros = (zeros[0] & zeros[1]) | (zeros[0] & zeros[2]) | (zeros[1] & zeros[2]);
        table_rows[2*group] = {sum_known, sum_known & (ones[0] ^ ones[1] ^ ones[2])};
        table_rows[2*group+1] = {((carry_ones | carry_zeros) << 1) | SUM_BITS'(1), carry_ones << 1};
      end
      for (int row = 3 * groups; row < count; row++) begin
        table_rows[row-groups] = table_rows[row];
      end
      count = 2 * groups + count % 3;
    end
    return table_rows[index];
  endfunction

  function automatic logic [2*SUM_BITS-1:0] stage1_known(input int index);
    logic [2*SUM_BITS-1:0] rows [TABLE_ROWS];
    logic [SUM_BITS-1:0] unknown;

    for (int row = 0; row < TREE2_ROWS; row++) begin
      rows[row] = {{SUM_BITS{1'b1}}, {SUM_BITS{1'b0}}};
    end
    for (int row = 0; row < BOOTH_ROWS; row++) begin
      unknown = SUM_BITS'(26'h3FF_FFFF) << (2 * row);
      if (row > 0) begin
        unknown = unknown | (SUM_BITS'(1) << (2 * row - 2));
      end
      rows[row] = {~unknown, {SUM_BITS{1'b0}}};
    end

    // the top digit is 0 or +1
    rows[BOOTH_ROWS-1] = rows[BOOTH_ROWS-1] | {SUM_BITS'(3) << (TOP_ROW_SHIFT + 24), SUM_BITS'(1) << (TOP_ROW_SHIFT + 25)};
    return compress_known(rows, BOOTH_ROWS, TREE1_LEVELS, index);
  endfunction

  function automatic logic [2*SUM_BITS-1:0] stage2_known(input int index);
    logic [2*SUM_BITS-1:0] rows [TABLE_ROWS];
    logic [2*SUM_BITS-1:0] held;

    for (int row = 0; row < STAGE1_ROWS; row++) begin
      held = stage1_known(row);
      rows[row] = {held[2*SUM_BITS-1:SUM_BITS] | ~SUM_BITS'({PRODUCT_BITS{1'b1}}), held[SUM_BITS-1:0]};
    end
    rows[STAGE1_ROWS] = {{SUM_BITS{1'b0}}, {SUM_BITS{1'b0}}};
    rows[STAGE1_ROWS+1] = {{SUM_BITS{1'b1}}, PRODUCT_OFFSET};
    held = compress_known(rows, TREE2_ROWS, TREE2_LEVELS, index);

    // The addend's sign-extension bits reach the last level once inverted and
    // once as they are, so the top of the sum row is one and of the carry row zero.
    if (index == 0) begin
      held = held | {SUM_BITS'(3'b111) << (SUM_BITS - 3), SUM_BITS'(3'b111) << (SUM_BITS - 3)};
    end else begin
      held = held | {SUM_BITS'(2'b11) << (SUM_BITS - 2), {SUM_BITS{1'b0}}};
    end
    return held;
  endfunction

  // operand registers
  logic [31:0] a_q;
  logic [31:0] b_q;
  logic [31:0] c_q;
  logic        negate_product_q;
  logic        negate_addend_q;

  always_ff @(posedge clk) begin
    if (issue) begin
      a_q <= operand_a;
      b_q <= operand_b;
      c_q <= operand_c;
      negate_product_q <= negate_product;
      negate_addend_q <= negate_addend;
    end
  end

  // operand decode
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [7:0]  exp_c;
  logic        zero_a;
  logic        zero_b;
  logic        zero_c;
  logic        max_a;
  logic        max_b;
  logic        max_c;
  logic        fraction_a;
  logic        fraction_b;
  logic        fraction_c;
  logic [23:0] sig_a;
  logic [23:0] sig_b;
  logic [23:0] sig_c;

  assign exp_a = a_q[30:23];
  assign exp_b = b_q[30:23];
  assign exp_c = c_q[30:23];
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign zero_c = exp_c == 8'd0;
  assign max_a = exp_a == 8'hFF;
  assign max_b = exp_b == 8'hFF;
  assign max_c = exp_c == 8'hFF;
  assign fraction_a = |a_q[22:0];
  assign fraction_b = |b_q[22:0];
  assign fraction_c = |c_q[22:0];
  assign sig_a = zero_a ? 24'd0 : {1'b1, a_q[22:0]};
  assign sig_b = zero_b ? 24'd0 : {1'b1, b_q[22:0]};
  assign sig_c = zero_c ? 24'd0 : {1'b1, c_q[22:0]};

  // signs and special values
  logic product_sign;
  logic addend_sign;
  logic subtract;
  logic product_zero;
  logic product_inf;
  logic special_nan;
  logic special_inf;
  logic inf_sign;
  logic zero_sign;

  assign product_sign = a_q[31] ^ b_q[31] ^ negate_product_q;
  assign addend_sign = c_q[31] ^ negate_addend_q;
  assign subtract = product_sign ^ addend_sign;
  assign product_zero = zero_a | zero_b;
  assign product_inf = (max_a & ~fraction_a) | (max_b & ~fraction_b);
  assign special_nan = (max_a & fraction_a) | (max_b & fraction_b) | (max_c & fraction_c)
                     | (product_inf & product_zero) | (product_inf & max_c & subtract);
  assign special_inf = product_inf | max_c;
  assign inf_sign = product_inf ? product_sign : addend_sign;
  assign zero_sign = product_zero & zero_c & product_sign & addend_sign;

  // addend alignment
  // The addend starts 50 bits above the product's LSB and moves right by
  // ea + eb - ec - 100. A negative distance is clamped to 0, which scales the
  // product down but leaves it below the addend's rounding bits.
  logic signed [10:0] distance;
  logic [6:0]         shift;
  logic               product_dominant;
  logic signed [9:0]  exp_base;
  logic [ALIGN_BITS-1:0] aligned;
  logic [73:0]        addend;
  logic               addend_sticky;

  assign distance = $signed({3'b000, exp_a}) + $signed({3'b000, exp_b}) - $signed({3'b000, exp_c}) - 11'sd100;
  assign product_dominant = ~product_zero & (~distance[10] | zero_c);

  always_comb begin
    if (product_zero || distance[10]) begin
      shift = 7'd0;
    end else if (distance > 11'sd74) begin
      shift = 7'd74;
    end else begin
      shift = distance[6:0];
    end
  end

  assign exp_base = product_dominant ? $signed({2'b00, exp_a}) + $signed({2'b00, exp_b}) - 10'sd173
                                     : $signed({2'b00, exp_c}) - 10'sd73;
  assign aligned = {sig_c, 74'b0} >> shift;
  assign addend = aligned[ALIGN_BITS-1:24];
  assign addend_sticky = |aligned[23:0];

  // booth recoding and partial products
  logic [26:0] multiplier;
  logic [PRODUCT_BITS-1:0] partial [TREE1_ROWS];

  assign multiplier = {2'b00, sig_b, 1'b0};

  for (genvar row = 0; row < BOOTH_ROWS; row++) begin : booth
    logic [2:0]  digit;
    logic        negative;
    logic        single;
    logic        double;
    logic [24:0] magnitude;
    logic [25:0] bits;
    logic [PRODUCT_BITS-1:0] placed;

    assign digit = multiplier[2*row+2:2*row];
    assign negative = digit[2] & ~(digit[1] & digit[0]);
    assign single = digit[1] ^ digit[0];
    assign double = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    assign magnitude = ({25{single}} & {1'b0, sig_a}) | ({25{double}} & {sig_a, 1'b0});
    assign bits = {~negative, magnitude ^ {25{negative}}};
    assign placed = PRODUCT_BITS'(bits) << (2 * row);

    // the previous row's +1 sits in the free bits under this row
    if (row == 0) begin : first
      assign partial[row] = placed;
    end else begin : later
      assign partial[row] = placed | (PRODUCT_BITS'(booth[row-1].negative) << (2 * row - 2));
    end
  end

  // the top digit reads {0, 0, b23}, so it is never negative and needs no +1

  // first compression
  logic [PRODUCT_BITS-1:0] tree1 [STAGE1_ROWS];

  always_comb begin
    logic [PRODUCT_BITS-1:0] rows [TREE1_ROWS];
    logic [PRODUCT_BITS-1:0] x;
    logic [PRODUCT_BITS-1:0] y;
    logic [PRODUCT_BITS-1:0] z;
    int count;
    int groups;

    rows = partial;
    count = TREE1_ROWS;
    for (int level = 0; level < TREE1_LEVELS; level++) begin
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        x = rows[3*group];
        y = rows[3*group+1];
        z = rows[3*group+2];
        rows[2*group] = x ^ y ^ z;
        rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int row = 3 * groups; row < count; row++) begin
        rows[row-groups] = rows[row];
      end
      count = 2 * groups + count % 3;
    end

    for (int row = 0; row < STAGE1_ROWS; row++) begin
      tree1[row] = rows[row];
    end
  end

  // stage 1 register
  logic [PRODUCT_BITS-1:0] rows_s1 [STAGE1_ROWS];
  logic [73:0]       addend_s1;
  logic              addend_sticky_s1;
  logic              subtract_s1;
  logic              product_sign_s1;
  logic              addend_sign_s1;
  logic signed [9:0] exp_base_s1;
  logic              nan_s1;
  logic              inf_s1;
  logic              inf_sign_s1;
  logic              zero_sign_s1;

  // bits that the tree leaves constant get no flop
  for (genvar row = 0; row < STAGE1_ROWS; row++) begin : hold_rows
    localparam logic [2*SUM_BITS-1:0] KNOWN = stage1_known(row);

    for (genvar bit_index = 0; bit_index < PRODUCT_BITS; bit_index++) begin : hold_bit
      if (KNOWN[SUM_BITS+bit_index]) begin : fixed
        assign rows_s1[row][bit_index] = KNOWN[bit_index];
      end else begin : live
        logic held;

        always_ff @(posedge clk) begin
          held <= tree1[row][bit_index];
        end

        assign rows_s1[row][bit_index] = held;
      end
    end
  end

  always_ff @(posedge clk) begin
    addend_s1 <= addend;
    addend_sticky_s1 <= addend_sticky;
    subtract_s1 <= subtract;
    product_sign_s1 <= product_sign;
    addend_sign_s1 <= addend_sign;
    exp_base_s1 <= exp_base;
    nan_s1 <= special_nan;
    inf_s1 <= special_inf;
    inf_sign_s1 <= inf_sign;
    zero_sign_s1 <= zero_sign;
  end

  // addend merge and compression to two rows
  logic [SUM_BITS-1:0] addend_row;
  logic [SUM_BITS-1:0] tree2 [2];

  assign addend_row = {4'b0000, addend_s1} ^ {SUM_BITS{subtract_s1}};

  always_comb begin
    logic [SUM_BITS-1:0] rows [TABLE_ROWS];
    logic [SUM_BITS-1:0] x;
    logic [SUM_BITS-1:0] y;
    logic [SUM_BITS-1:0] z;
    int count;
    int groups;

    for (int row = 0; row < STAGE1_ROWS; row++) begin
      rows[row] = SUM_BITS'(rows_s1[row]);
    end
    rows[STAGE1_ROWS] = addend_row;
    rows[STAGE1_ROWS+1] = PRODUCT_OFFSET;

    count = TREE2_ROWS;
    for (int level = 0; level < TREE2_LEVELS; level++) begin
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        x = rows[3*group];
        y = rows[3*group+1];
        z = rows[3*group+2];
        rows[2*group] = x ^ y ^ z;
        rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int row = 3 * groups; row < count; row++) begin
        rows[row-groups] = rows[row];
      end
      count = 2 * groups + count % 3;
    end

    tree2[0] = rows[0];
    tree2[1] = rows[1];
  end

  // stage 2 register
  logic [SUM_BITS-1:0] rows_s2 [2];
  logic [SUM_BITS-1:0] sum_s2;
  logic [SUM_BITS-1:0] carry_s2;
  logic              addend_sticky_s2;
  logic              subtract_s2;
  logic              product_sign_s2;
  logic              addend_sign_s2;
  logic signed [9:0] exp_base_s2;
  logic              nan_s2;
  logic              inf_s2;
  logic              inf_sign_s2;
  logic              zero_sign_s2;

  for (genvar row = 0; row < 2; row++) begin : hold_sum
    localparam logic [2*SUM_BITS-1:0] KNOWN = stage2_known(row);

    for (genvar bit_index = 0; bit_index < SUM_BITS; bit_index++) begin : hold_bit
      if (KNOWN[SUM_BITS+bit_index]) begin : fixed
        assign rows_s2[row][bit_index] = KNOWN[bit_index];
      end else begin : live
        logic held;

        always_ff @(posedge clk) begin
          held <= tree2[row][bit_index];
        end

        assign rows_s2[row][bit_index] = held;
      end
    end
  end

  assign sum_s2 = rows_s2[0];
  assign carry_s2 = rows_s2[1];

  always_ff @(posedge clk) begin
    addend_sticky_s2 <= addend_sticky_s1;
    subtract_s2 <= subtract_s1;
    product_sign_s2 <= product_sign_s1;
    addend_sign_s2 <= addend_sign_s1;
    exp_base_s2 <= exp_base_s1;
    nan_s2 <= nan_s1;
    inf_s2 <= inf_s1;
    inf_sign_s2 <= inf_sign_s1;
    zero_sign_s2 <= zero_sign_s1;
  end

  // carry-propagate add
  // For an effective subtraction the sum is P - A - 1. A non-negative sum gives
  // P - A as sum + 1, a negative one gives A - P as its complement. Addend bits
  // shifted out make P larger and take the place of the + 1.
  logic [SUM_BITS-1:0] sum;
  logic [SUM_BITS-1:0] sum_plus_one;
  logic                negative;
  logic [MAG_BITS-1:0] magnitude;
  logic                sign;

  assign sum = sum_s2 + carry_s2;
  assign sum_plus_one = sum_s2 + carry_s2 + SUM_BITS'(1);
  assign negative = sum[SUM_BITS-1];

  always_comb begin
    if (!subtract_s2 || addend_sticky_s2) begin
      magnitude = sum[MAG_BITS-1:0];
    end else if (negative) begin
      magnitude = ~sum[MAG_BITS-1:0];
    end else begin
      magnitude = sum_plus_one[MAG_BITS-1:0];
    end
  end

  assign sign = (subtract_s2 & negative & ~addend_sticky_s2) ? addend_sign_s2 : product_sign_s2;

  // leading-zero anticipation
  // The two top bits are rewritten so that the rows add without overflow as
  // signed numbers, which the indicator string needs.
  logic [1:0]          top_sum;
  logic [SUM_BITS-1:0] lza_x;
  logic [SUM_BITS-1:0] lza_y;
  logic [SUM_BITS-1:0] propagate;
  logic [SUM_BITS-1:0] generate_both;
  logic [SUM_BITS-1:0] kill;
  logic [SUM_BITS-1:0] indicator;
  logic [6:0]          lead;
  logic [6:0]          lead_high;
  logic [6:0]          norm_shift;
  logic signed [9:0]   exp_lead;

  assign top_sum = sum_s2[SUM_BITS-1:SUM_BITS-2] + carry_s2[SUM_BITS-1:SUM_BITS-2];
  assign lza_x = {top_sum, sum_s2[SUM_BITS-3:0]};
  assign lza_y = {2'b00, carry_s2[SUM_BITS-3:0]};
  assign propagate = lza_x ^ lza_y;
  assign generate_both = lza_x & lza_y;
  assign kill = ~(lza_x | lza_y);

  for (genvar bit_index = 0; bit_index < SUM_BITS; bit_index++) begin : indicate
    logic above;
    logic g_below;
    logic k_below;

    if (bit_index == SUM_BITS - 1) begin : top
      assign above = propagate[bit_index];
    end else begin : below_top
      assign above = propagate[bit_index+1];
    end

    if (bit_index == 0) begin : bottom
      assign g_below = 1'b0;
      assign k_below = 1'b1;
    end else begin : above_bottom
      assign g_below = generate_both[bit_index-1];
      assign k_below = kill[bit_index-1];
    end

    assign indicator[bit_index] = above ? (generate_both[bit_index] & ~k_below) | (kill[bit_index] & ~g_below)
                                        : (kill[bit_index] & ~k_below) | (generate_both[bit_index] & ~g_below);
  end

  ekf_fma_lead_one u_lead (
    .value    (indicator),
    .position (lead)
  );

  // the true leading one is at lead + 1, lead or lead - 1
  assign lead_high = (lead >= 7'd75) ? 7'd75 : lead + 7'd1;
  assign norm_shift = 7'd75 - lead_high;
  assign exp_lead = exp_base_s2 + $signed({3'b000, lead_high});

  // stage 3 register
  logic [MAG_BITS-1:0] magnitude_s3;
  logic [6:0]          norm_shift_s3;
  logic signed [9:0]   exp_lead_s3;
  logic                sign_s3;
  logic                addend_sticky_s3;
  logic                nan_s3;
  logic                inf_s3;
  logic                inf_sign_s3;
  logic                zero_sign_s3;

  always_ff @(posedge clk) begin
    magnitude_s3 <= magnitude;
    norm_shift_s3 <= norm_shift;
    exp_lead_s3 <= exp_lead;
    sign_s3 <= sign;
    addend_sticky_s3 <= addend_sticky_s2;
    nan_s3 <= nan_s2;
    inf_s3 <= inf_s2;
    inf_sign_s3 <= inf_sign_s2;
    zero_sign_s3 <= zero_sign_s2;
  end

  // normalization
  logic [NORM_BITS-1:0] shifted;
  logic [NORM_BITS-1:0] normalized;
  logic [1:0]           correction;
  logic                 exact_zero;

  assign shifted = {1'b0, magnitude_s3} << norm_shift_s3;
  assign exact_zero = ~|shifted[NORM_BITS-1:NORM_BITS-3];

  always_comb begin
    if (shifted[NORM_BITS-1]) begin
      correction = 2'd0;
      normalized = shifted;
    end else if (shifted[NORM_BITS-2]) begin
      correction = 2'd1;
      normalized = {shifted[NORM_BITS-2:0], 1'b0};
    end else begin
      correction = 2'd2;
      normalized = {shifted[NORM_BITS-3:0], 2'b00};
    end
  end

  // rounding
  logic [23:0]       kept;
  logic              guard;
  logic              sticky;
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] exp_normal;
  logic signed [9:0] exp_result;

  assign kept = normalized[NORM_BITS-1:NORM_BITS-24];
  assign guard = normalized[NORM_BITS-25];
  assign sticky = |normalized[NORM_BITS-26:0] | addend_sticky_s3;
  assign round_up = guard & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + 25'(round_up);
  assign exp_normal = exp_lead_s3 - $signed({8'b0, correction});
  assign exp_result = exp_normal + $signed({9'b0, rounded[24]});

  // exceptions
  always_comb begin
    if (nan_s3) begin
      result = 32'h7FC0_0000;
    end else if (inf_s3) begin
      result = {inf_sign_s3, 31'h7F80_0000};
    end else if (exact_zero) begin
      result = {zero_sign_s3, 31'b0};
    end else if (exp_result < 10'sd1) begin
      result = {sign_s3, 31'b0};
    end else if (exp_result > 10'sd254) begin
      result = {sign_s3, 31'h7F80_0000};
    end else begin
      result = {sign_s3, exp_result[7:0], rounded[22:0]};
    end
  end

endmodule
