// Error-locator engine for one RS(198,194) code word, correcting up to two
// symbol errors. Two shared GF(2^8) multipliers and an inverse table solve the
// Peterson system in five steps, then a Chien search tests four positions a
// cycle over the 198 valid positions. The error value of each root is found
// during the search, and a new request can be taken in the cycle the result
// leaves, which gives 60 cycles a code word.
module frla_rs_locator
  import frla_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        start_valid,
  output logic        start_ready,
  input  logic [4:0]  start_tag,
  input  logic [31:0] start_syndromes,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [4:0]  result_tag,
  output logic [33:0] result_data
);

  // Field tables
  function automatic logic [254:0][7:0] power_table();
    logic [7:0] value;
    value = 8'd1;
    for (int i = 0; i < 255; i++) begin
      power_table[i] = value;
      value = value[7] ? ((value << 1) ^ GF_POLY[7:0]) : (value << 1);
    end
  endfunction

  localparam logic [254:0][7:0] POWER = power_table();

  function automatic logic [255:0][7:0] inverse_table();
    inverse_table = '0;
    for (int i = 0; i < 255; i++) begin
      inverse_table[POWER[i]] = POWER[(255 - i) % 255];
    end
  endfunction

  localparam logic [255:0][7:0] INVERSE = inverse_table();

  // x^n mod the field polynomial, for the product bits 0 to 14
  function automatic logic [14:0][7:0] reduction_table();
    for (int n = 0; n < 15; n++) begin
      reduction_table[n] = POWER[n];
    end
  endfunction

  localparam logic [14:0][7:0] REDUCTION = reduction_table();

  function automatic logic [7:0] gf_reduce(input logic [14:0] product);
    logic [14:0] picked;
    for (int m = 0; m < 8; m++) begin
      for (int n = 0; n < 15; n++) begin
        picked[n] = product[n] & REDUCTION[n][m];
      end
      gf_reduce[m] = ^picked;
    end
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    logic [7:0]  terms;
    for (int n = 0; n < 15; n++) begin
      terms = '0;
      for (int i = 0; i < 8; i++) begin
        if (n - i >= 0 && n - i < 8) begin
          terms[i] = a[i] & b[n - i];
        end
      end
      product[n] = ^terms;
    end
    gf_multiply = gf_reduce(product);
  endfunction

  function automatic logic [7:0] gf_square(input logic [7:0] a);
    logic [14:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product[2 * i] = a[i];
    end
    gf_square = gf_reduce(product);
  endfunction

  // Chien search constants: position k has locator alpha^(197 - k)
  localparam logic [7:0] STEP_LOCATOR = POWER[251];
  localparam logic [7:0] STEP_SQUARE  = POWER[247];

  // Schedule
  localparam logic [5:0] STEP_LOAD       = 6'd6;
  localparam logic [5:0] STEP_SCAN_FIRST = 6'd7;
  localparam logic [5:0] STEP_SCAN_LAST  = 6'd56;
  localparam logic [5:0] STEP_CAPTURE_LAST = 6'd57;
  localparam logic [5:0] STEP_FINISH     = 6'd58;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DONE
  } state_t;

  state_t     state;
  logic [5:0] step;

  logic accept;
  logic finish_early;
  logic finish;

  assign start_ready  = (state == IDLE) || (state == DONE && result_ready);
  assign accept       = start_valid && start_ready;
  assign result_valid = (state == DONE);

  // Syndromes
  logic [7:0] s0;
  logic [7:0] s1;
  logic [7:0] s2;
  logic [7:0] s3;
  logic       syndrome_clock;

  frla_clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (syndrome_clock)
  );

  always_ff @(posedge syndrome_clock) begin
    {s3, s2, s1, s0} <= start_syndromes;
    result_tag       <= start_tag;
  end

  // Shared multipliers and inverse table
  logic [7:0] multiplier1_a;
  logic [7:0] multiplier1_b;
  logic [7:0] multiplier2_a;
  logic [7:0] multiplier2_b;
  logic [7:0] product1;
  logic [7:0] product2;
  logic [7:0] inverse_input;
  logic [7:0] inverse_output;

  logic [7:0] p02;
  logic [7:0] p12;
  logic [7:0] p03;
  logic [7:0] p13;
  logic [7:0] inverse_s0;
  logic [7:0] inverse_d;
  logic [7:0] inverse_sigma1;
  logic [7:0] sigma1;
  logic [7:0] sigma2;
  logic [7:0] x_single;
  logic [7:0] p_term;
  logic [7:0] q_term;
  logic       d_zero;
  logic       n1_zero;
  logic [7:0] numerator1;
  logic [7:0] numerator2;
  logic [7:0] determinant;

  assign determinant = gf_square(s1) ^ p02;
  assign numerator1  = p12 ^ p03;
  assign numerator2  = p13 ^ gf_square(s2);

  always_comb begin
    multiplier1_a = s0;
    multiplier1_b = s2;
    multiplier2_a = s1;
    multiplier2_b = s2;
    inverse_input = s0;
    case (step)
      6'd2: begin
        multiplier1_b = s3;
        multiplier2_b = s3;
        inverse_input = determinant;
      end
      6'd3: begin
        multiplier1_a = numerator1;
        multiplier1_b = inverse_d;
        multiplier2_a = numerator2;
        multiplier2_b = inverse_d;
      end
      6'd4: begin
        multiplier1_a = s1;
        multiplier1_b = inverse_s0;
        inverse_input = sigma1;
      end
      6'd5: begin
        multiplier1_a = s1;
        multiplier1_b = inverse_sigma1;
        multiplier2_a = s0;
        multiplier2_b = inverse_sigma1;
      end
      default: begin
      end
    endcase
  end

  assign product1       = gf_multiply(multiplier1_a, multiplier1_b);
  assign product2       = gf_multiply(multiplier2_a, multiplier2_b);
  assign inverse_output = INVERSE[inverse_input];

  // Setup registers
  // Synthesis gates each group on its own step, straight from the clock. A
  // gate for the whole stage in front would put a second gate on every branch.
  always_ff @(posedge clk) begin
    if ((state == RUN && step < STEP_LOAD) || !rst_n) begin
      case (step)
        6'd1: begin
          p02        <= product1;
          p12        <= product2;
          inverse_s0 <= inverse_output;
        end
        6'd2: begin
          p03       <= product1;
          p13       <= product2;
          inverse_d <= inverse_output;
          d_zero    <= (determinant == 8'd0);
        end
        6'd3: begin
          sigma1  <= product1;
          sigma2  <= product2;
          n1_zero <= (numerator1 == 8'd0);
        end
        6'd4: begin
          x_single       <= product1;
          inverse_sigma1 <= inverse_output;
        end
        6'd5: begin
          p_term <= product1;
          q_term <= product2;
        end
        default: begin
        end
      endcase
    end
  end

  // Case decision
  logic two_errors;
  logic one_error;
  logic clean;

  assign clean      = ({s3, s2, s1, s0} == 32'd0);
  assign two_errors = !d_zero;
  assign one_error  = d_zero && (s0 != 8'd0) && n1_zero;

  // Chien search registers
  logic [3:0][7:0] locator_term;
  logic [3:0][7:0] square_term;
  logic [3:0][7:0] value_term;
  logic [7:0]      constant_term;
  logic [7:0]      value_base;
  logic            square_enable;
  logic [1:0]      degree;
  logic            scan_enable;

  assign scan_enable = (state == RUN && step >= STEP_LOAD && step <= STEP_SCAN_LAST) || !rst_n;

  always_ff @(posedge clk) begin
    if (scan_enable && step == STEP_LOAD) begin
      for (int j = 0; j < 4; j++) begin
        locator_term[j] <= two_errors ? gf_multiply(sigma1, POWER[197 - j]) : POWER[197 - j];
        square_term[j]  <= POWER[(2 * (197 - j)) % 255];
        value_term[j]   <= two_errors ? gf_multiply(q_term, POWER[197 - j]) : 8'd0;
      end
      constant_term <= two_errors ? sigma2 : x_single;
      value_base    <= two_errors ? (p_term ^ s0) : s0;
      square_enable <= two_errors;
      degree        <= two_errors ? FEC_TWO : FEC_ONE;
    end else if (scan_enable) begin
      for (int j = 0; j < 4; j++) begin
        locator_term[j] <= gf_multiply(locator_term[j], STEP_LOCATOR);
        square_term[j]  <= gf_multiply(square_term[j], STEP_SQUARE);
        value_term[j]   <= gf_multiply(value_term[j], STEP_LOCATOR);
      end
    end
  end

  // Root test, four positions a cycle
  logic [5:0]      scan_index;
  logic [3:0]      hit;
  logic [3:0][7:0] hit_value;

  assign scan_index = step - STEP_SCAN_FIRST;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      hit[j] = ((constant_term ^ locator_term[j] ^ (square_enable ? square_term[j] : 8'd0)) == 8'd0)
               && ({scan_index, j[1:0]} < 8'(CW_SYMBOLS));
      hit_value[j] = value_base ^ value_term[j];
    end
  end

  logic [3:0]      hit_reg;
  logic [3:0][7:0] hit_value_reg;
  logic [5:0]      hit_index_reg;
  logic            capture_clock;

  frla_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((state == RUN && step >= STEP_LOAD && step <= STEP_CAPTURE_LAST) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  // Roots are captured in position order, so the first result is the lower position
  logic [1:0] found;
  logic [7:0] position1;
  logic [7:0] value1;
  logic [7:0] position2;
  logic [7:0] value2;
  logic [1:0] first_hit;
  logic [1:0] second_hit;
  logic [1:0] hit_count;

  always_comb begin
    first_hit  = 2'd0;
    second_hit = 2'd0;
    hit_count  = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (hit_reg[j]) begin
        second_hit = first_hit;
        first_hit  = j[1:0];
      end
    end
    for (int j = 0; j < 4; j++) begin
      hit_count = hit_count + {1'b0, hit_reg[j]};
    end
  end

  always_ff @(posedge capture_clock) begin
    hit_reg       <= (step >= STEP_SCAN_FIRST && step <= STEP_SCAN_LAST) ? hit : 4'd0;
    hit_value_reg <= hit_value;
    hit_index_reg <= scan_index;
    if (step == STEP_LOAD) begin
      found     <= 2'd0;
      position1 <= 8'd0;
      value1    <= 8'd0;
      position2 <= 8'd0;
      value2    <= 8'd0;
    end else if (hit_count != 2'd0) begin
      found <= found + hit_count;
      if (found == 2'd0) begin
        position1 <= {hit_index_reg, first_hit};
        value1    <= hit_value_reg[first_hit];
        position2 <= {hit_index_reg, second_hit};
        value2    <= hit_value_reg[second_hit];
      end else begin
        position2 <= {hit_index_reg, first_hit};
        value2    <= hit_value_reg[first_hit];
      end
    end
  end

  // Result
  logic result_clock;

  assign finish_early = (state == RUN) && (step == STEP_LOAD) && (clean || !(one_error || two_errors));
  assign finish       = (state == RUN) && (step == STEP_FINISH);

  frla_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish_early || finish || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (finish_early) begin
      result_data <= {clean ? FEC_CLEAN : FEC_FAILED, 32'd0};
    end else if (found == degree) begin
      result_data <= {degree, position1, value1, degree == FEC_TWO ? {position2, value2} : 16'd0};
    end else begin
      result_data <= {FEC_FAILED, 32'd0};
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= RUN;
            step  <= 6'd1;
          end
        end
        RUN: begin
          step <= step + 6'd1;
          if (finish_early || finish) begin
            state <= DONE;
          end
        end
        default: begin
          if (accept) begin
            state <= RUN;
            step  <= 6'd1;
          end else if (result_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
