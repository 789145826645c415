module solver #(
  parameter int NUM_ACCUMULATORS = 4
) (
  input  logic                               clk,
  input  logic                               core_reset,
  input  logic                               cancel,

  input  logic                               store_start,
  input  logic [3:0]                         store_base,
  output logic                               store_done,
  input  logic                               solve_start,
  output logic                               solve_done,

  input  logic [287:0]                       phasor_table,
  input  logic [40*NUM_ACCUMULATORS-1:0]     accumulator_in_phase,
  input  logic [40*NUM_ACCUMULATORS-1:0]     accumulator_quadrature,

  output logic                               operand_select,
  output logic [63:0]                        operand_a,
  output logic [47:0]                        operand_b,
  input  logic [111:0]                       product,

  output logic [95:0]                        taps,
  output logic [15:0]                        residual,
  output logic [2:0]                         term_error
);

  // operations
  localparam logic [3:0] OP_CMUL = 4'd0;
  localparam logic [3:0] OP_CMULC = 4'd1;
  localparam logic [3:0] OP_MAG2 = 4'd2;
  localparam logic [3:0] OP_SCALE = 4'd3;
  localparam logic [3:0] OP_REAL = 4'd4;
  localparam logic [3:0] OP_ROT = 4'd5;
  localparam logic [3:0] OP_FADD = 4'd6;
  localparam logic [3:0] OP_FSUB = 4'd7;
  localparam logic [3:0] OP_NEWTON_T = 4'd8;
  localparam logic [3:0] OP_NEWTON_R = 4'd9;
  localparam logic [3:0] OP_RECIP_END = 4'd10;
  localparam logic [3:0] OP_LOAD = 4'd11;
  localparam logic [3:0] OP_TAPFIX = 4'd12;
  localparam logic [3:0] OP_RESFIX = 4'd13;

  // registers
  localparam logic [4:0] REG_S0 = 5'd12;
  localparam logic [4:0] REG_S1 = 5'd13;
  localparam logic [4:0] REG_Q2 = 5'd14;
  localparam logic [4:0] REG_TOTAL = 5'd15;
  localparam logic [4:0] REG_T0 = 5'd16;
  localparam logic [4:0] REG_T1 = 5'd17;
  localparam logic [4:0] REG_T2 = 5'd18;
  localparam logic [4:0] REG_T3 = 5'd19;
  localparam logic [4:0] REG_T4 = 5'd20;
  localparam logic [4:0] REG_T5 = 5'd21;
  localparam logic [4:0] REG_T6 = 5'd22;

  // steps
  localparam logic [5:0] STEP_IDLE = 6'd0;
  localparam logic [5:0] STEP_STORE = 6'd1;
  localparam logic [5:0] STEP_STORE_WAIT = 6'd2;
  localparam logic [5:0] STEP_SOLVE_INIT = 6'd3;
  localparam logic [5:0] STEP_TERM_INIT = 6'd4;
  localparam logic [5:0] STEP_CLEAR_S1 = 6'd5;
  localparam logic [5:0] STEP_CLEAR_Q2 = 6'd6;
  localparam logic [5:0] STEP_SCAN = 6'd7;
  localparam logic [5:0] STEP_CHECK_AB = 6'd8;
  localparam logic [5:0] STEP_CHECK_C = 6'd9;
  localparam logic [5:0] STEP_CMUL_AB = 6'd10;
  localparam logic [5:0] STEP_CMUL_C = 6'd11;
  localparam logic [5:0] STEP_MAG2_Q = 6'd12;
  localparam logic [5:0] STEP_CMULC = 6'd13;
  localparam logic [5:0] STEP_NEWTON_T1 = 6'd14;
  localparam logic [5:0] STEP_NEWTON_R1 = 6'd15;
  localparam logic [5:0] STEP_NEWTON_T2 = 6'd16;
  localparam logic [5:0] STEP_NEWTON_R2 = 6'd17;
  localparam logic [5:0] STEP_RECIP_END = 6'd18;
  localparam logic [5:0] STEP_SCALE_R = 6'd19;
  localparam logic [5:0] STEP_REAL_R = 6'd20;
  localparam logic [5:0] STEP_ROT_R = 6'd21;
  localparam logic [5:0] STEP_MAG2_R = 6'd22;
  localparam logic [5:0] STEP_ADD_S0 = 6'd23;
  localparam logic [5:0] STEP_ADD_S1 = 6'd24;
  localparam logic [5:0] STEP_ADD_Q2 = 6'd25;
  localparam logic [5:0] STEP_TERM_START = 6'd26;
  localparam logic [5:0] STEP_COUNT = 6'd27;
  localparam logic [5:0] STEP_COSINE_SUM = 6'd28;
  localparam logic [5:0] STEP_COUNT_SQUARE = 6'd29;
  localparam logic [5:0] STEP_MAG2_C = 6'd30;
  localparam logic [5:0] STEP_DET = 6'd31;
  localparam logic [5:0] STEP_A1 = 6'd32;
  localparam logic [5:0] STEP_A2 = 6'd33;
  localparam logic [5:0] STEP_B1 = 6'd34;
  localparam logic [5:0] STEP_B2 = 6'd35;
  localparam logic [5:0] STEP_DIFF_A = 6'd36;
  localparam logic [5:0] STEP_DIFF_B = 6'd37;
  localparam logic [5:0] STEP_CHECK_DET = 6'd38;
  localparam logic [5:0] STEP_H0 = 6'd39;
  localparam logic [5:0] STEP_H1 = 6'd40;
  localparam logic [5:0] STEP_FIX0 = 6'd41;
  localparam logic [5:0] STEP_FIX1 = 6'd42;
  localparam logic [5:0] STEP_R1 = 6'd43;
  localparam logic [5:0] STEP_R2 = 6'd44;
  localparam logic [5:0] STEP_RES1 = 6'd45;
  localparam logic [5:0] STEP_RES2 = 6'd46;
  localparam logic [5:0] STEP_TOTAL = 6'd47;
  localparam logic [5:0] STEP_NEXT_TERM = 6'd48;
  localparam logic [5:0] STEP_RESFIX = 6'd49;
  localparam logic [5:0] STEP_DRAIN = 6'd50;

  localparam int STAGES = 9;

  logic                     reset_q;

  // control state
  logic [5:0]               step;
  logic [5:0]               step_next;
  logic [5:0]               step_advanced;
  logic [1:0]               term;
  logic [3:0]               entry;
  logic [2:0]               store_count;
  logic                     term_flag;
  logic [3:0]               count;
  logic signed [15:0]       cosine_sum;
  logic                     recip_in_term;

  logic [23:0]              scanned;
  logic [3:0]               entry_a;
  logic [3:0]               entry_b;
  logic [3:0]               entry_c;
  logic                     cube;
  logic signed [11:0]       scanned_cosine;
  logic signed [11:0]       scanned_sine;
  logic signed [11:0]       entry_cosine;
  logic signed [11:0]       entry_sine;

  // issue proposal
  logic                     propose;
  logic                     check;
  logic [3:0]               propose_op;
  logic [4:0]               propose_dst;
  logic                     propose_immediate;
  logic signed [15:0]       immediate_value;
  logic signed [11:0]       immediate_exponent;
  logic                     propose_seed;
  logic [1:0]               propose_shift;
  logic [2:0]               propose_index;
  logic                     reads;
  logic [7:0]               count_square;
  logic                     hazard;
  logic                     issue;
  logic                     advance;

  // register file, x in 43:28, y in 27:12, e in 11:0
  logic [43:0]              register_file [23];
  logic [4:0]               read_address_a;
  logic [4:0]               read_address_b;
  logic [43:0]              read_a;
  logic [43:0]              read_b;
  logic [15:0]              reference_bad;
  logic                     bad_a;
  logic                     bad_b;
  logic                     bad_c;
  logic                     det_rejected;

  // pipeline control
  logic [STAGES:1]          pipe_valid;
  logic [STAGES:1][3:0]     pipe_op;
  logic [STAGES:1][4:0]     pipe_dst;
  logic [STAGES:1][2:0]     pipe_index;
  logic                     pipe_seed;
  logic [1:0]               pipe_shift;

  // stage 1
  logic signed [15:0]       a_x;
  logic signed [15:0]       a_y;
  logic signed [11:0]       a_e;
  logic signed [15:0]       b_x;
  logic signed [15:0]       b_y;
  logic signed [11:0]       b_e;
  logic signed [11:0]       rotate_cosine;
  logic signed [11:0]       rotate_sine;

  logic signed [15:0]       seed;
  logic signed [11:0]       seed_rounded;
  logic signed [11:0]       rounded_x;
  logic signed [11:0]       round_x;
  logic signed [11:0]       round_y;
  logic signed [15:0]       reciprocal_in;
  logic signed [13:0]       exponent_a;
  logic signed [13:0]       exponent_b;
  logic signed [13:0]       exponent_difference;
  logic                     fix_overflow;

  // stage 2
  logic signed [13:0]       difference_2;
  logic signed [13:0]       exponent_a_2;
  logic signed [13:0]       exponent_b_2;
  logic [1:0]               shift_2;
  logic signed [13:0]       exponent_start;
  logic [16:0]              magnitude_a_2;
  logic [16:0]              magnitude_b_2;
  logic                     negative_b_2;
  logic signed [13:0]       shift_a_full;
  logic signed [13:0]       shift_b_full;
  logic [5:0]               shift_a;
  logic [5:0]               shift_b;

  // values carried along stages 2 to 8
  logic signed [13:0]       exponent_pipe [9];
  logic signed [15:0]       carry_pipe [9];
  logic                     overflow_pipe [9];
  logic                     negative_pipe [9];

  // stage 5
  logic signed [31:0]       aligned_a;
  logic signed [31:0]       aligned_b;
  logic                     round_a;
  logic                     round_b;
  logic signed [27:0]       product_0;
  logic signed [27:0]       product_1;
  logic signed [27:0]       product_2;
  logic signed [27:0]       product_3;
  logic signed [39:0]       selected_in_phase;
  logic signed [39:0]       selected_quadrature;
  logic signed [39:0]       sum_left;
  logic signed [39:0]       sum_right;
  logic                     sum_subtract;
  logic                     sum_carry;
  logic signed [39:0]       sum_y_left;
  logic signed [39:0]       sum_y_right;
  logic                     sum_y_subtract;

  // stage 6
  logic [40:0]              addend_x_left;
  logic [40:0]              addend_x_right;
  logic [40:0]              addend_y_left;
  logic [40:0]              addend_y_right;
  logic [21:0]              low_x;
  logic [21:0]              low_y;

  // stage 7 onwards
  logic [20:0]              low_x_7;
  logic [20:0]              low_y_7;
  logic [19:0]              high_x_0;
  logic [19:0]              high_x_1;
  logic [19:0]              high_y_0;
  logic [19:0]              high_y_1;
  logic [40:0]              sum_x;
  logic [40:0]              sum_y;
  logic signed [39:0]       norm_x;
  logic signed [39:0]       norm_y;
  logic signed [13:0]       norm_exponent;
  logic signed [33:0]       raw_rounded;
  logic signed [33:0]       raw_rounded_8;
  logic signed [33:0]       raw_clamped;
  logic signed [15:0]       raw_value;
  logic signed [15:0]       raw_x_9;
  logic signed [15:0]       raw_y_9;
  logic signed [15:0]       result_x;
  logic signed [15:0]       result_y;
  logic signed [11:0]       result_e;
  logic [43:0]              write_value;
  logic                     writes_back;
  logic                     forward_a;
  logic                     forward_b;
  logic [15:0]              fixed [7];

  always_ff @(posedge clk) begin
    reset_q <= core_reset;
  end

  // entry under scan
  assign scanned = phasor_table[24*entry +: 24];

  quarter_wave_table u_cosine_table (
    .phase (scanned[7:0] + 8'd64),
    .sine  (scanned_cosine)
  );

  quarter_wave_table u_sine_table (
    .phase (scanned[7:0]),
    .sine  (scanned_sine)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      {read_address_a, read_address_b} <= operand_addresses(step_advanced, entry_a, entry_b, entry_c, entry);
    end else begin
      {read_address_a, read_address_b} <= operand_addresses(step, entry_a, entry_b, entry_c, entry);
    end
  end

  // Register reads as and-or trees. Port a never reads T5 and port b never
  // reads S0, S1, Q2 or TOTAL, except as the unused second operand of a unary
  // operation. Only the phasors, T0, T2 and T3 ever hold a nonzero y, so the
  // other rows read y as zero and keep no flops for it.
  function automatic logic [43:0] row_mask(input int row);
    if ((row < 12) || (5'(row) == REG_T0) || (5'(row) == REG_T2) || (5'(row) == REG_T3)) begin
      return '1;
    end
    return {16'hffff, 16'h0000, 12'hfff};
  endfunction

  always_comb begin
    read_a = '0;
    read_b = '0;
    for (int r = 0; r < 23; r++) begin
      if (5'(r) != REG_T5) begin
        read_a = read_a | (register_file[r] & row_mask(r) & {44{read_address_a == 5'(r)}});
      end
      if ((r < 12) || (5'(r) >= REG_T0)) begin
        read_b = read_b | (register_file[r] & row_mask(r) & {44{read_address_b == 5'(r)}});
      end
    end
  end

  // A reference must be a demodulated fundamental whose phasor is at least
  // 2^28. The phasors are not written during the solve, so the checks read
  // them directly.
  for (genvar i = 0; i < 12; i++) begin : gen_missing
    assign reference_bad[i] = phasor_table[24*i + 9] || ($signed(register_file[i][11:0]) < 12'sd14);
  end

  for (genvar i = 12; i < 16; i++) begin : gen_no_entry
    assign reference_bad[i] = 1'b1;
  end

  assign bad_a = reference_bad[entry_a];
  assign bad_b = reference_bad[entry_b];
  assign bad_c = reference_bad[entry_c];
  assign det_rejected = ($signed(register_file[REG_T1][43:28]) <= 16'sd0) || ($signed(register_file[REG_T1][11:0]) <= -12'sd21);

  // operand addresses of each step, registered ahead of the step
  function automatic logic [9:0] operand_addresses(input logic [5:0] step_value, input logic [3:0] first,
                                                    input logic [3:0] second, input logic [3:0] third,
                                                    input logic [3:0] current);
    case (step_value)
      STEP_CMUL_AB: return {1'b0, first, 1'b0, second};
      STEP_CMUL_C: return {REG_T0, 1'b0, third};
      STEP_MAG2_Q: return {REG_T0, REG_T0};
      STEP_CMULC: return {1'b0, current, REG_T0};
      STEP_NEWTON_T1: return {REG_T1, REG_T1};
      STEP_NEWTON_R1, STEP_NEWTON_R2: return {REG_T2, REG_T2};
      STEP_NEWTON_T2: return {REG_T1, REG_T2};
      STEP_RECIP_END: return {REG_T2, REG_T1};
      STEP_SCALE_R: return {REG_T3, REG_T1};
      STEP_REAL_R, STEP_ROT_R, STEP_MAG2_R: return {REG_T3, REG_T3};
      STEP_ADD_S0: return {REG_S0, REG_T0};
      STEP_ADD_S1: return {REG_S1, REG_T1};
      STEP_ADD_Q2: return {REG_Q2, REG_T2};
      STEP_MAG2_C: return {REG_T4, REG_T4};
      STEP_DET: return {REG_T1, REG_T3};
      STEP_A1: return {REG_S0, REG_T0};
      STEP_A2: return {REG_S1, REG_T4};
      STEP_B1: return {REG_S1, REG_T0};
      STEP_B2: return {REG_S0, REG_T4};
      STEP_DIFF_A: return {REG_T3, REG_T5};
      STEP_DIFF_B: return {REG_T6, REG_T0};
      STEP_CHECK_DET: return {REG_T1, REG_T1};
      STEP_H0: return {REG_T3, REG_T1};
      STEP_H1: return {REG_T6, REG_T1};
      STEP_FIX0: return {REG_T3, REG_T3};
      STEP_FIX1: return {REG_T6, REG_T6};
      STEP_R1: return {REG_S0, REG_T3};
      STEP_R2: return {REG_S1, REG_T6};
      STEP_RES1: return {REG_Q2, REG_T4};
      STEP_RES2: return {REG_T4, REG_T5};
      STEP_TOTAL: return {REG_TOTAL, REG_T4};
      STEP_RESFIX: return {REG_TOTAL, REG_TOTAL};
      default: return {REG_T0, REG_T0};
    endcase
  endfunction

  // operation of each step
  always_comb begin
    propose = 1'b0;
    check = 1'b0;
    propose_op = OP_REAL;
    propose_dst = REG_T0;
    propose_immediate = 1'b0;
    immediate_value = 16'sd0;
    immediate_exponent = 12'sd0;
    propose_seed = 1'b0;
    propose_shift = 2'd0;
    propose_index = 3'd0;
    case (step)
      STEP_STORE: begin
        propose = 1'b1;
        propose_op = OP_LOAD;
        propose_dst = {1'b0, store_base} + {2'b00, store_count};
        propose_index = store_count;
      end
      STEP_SOLVE_INIT: begin
        propose = 1'b1;
        propose_dst = REG_TOTAL;
        propose_immediate = 1'b1;
      end
      STEP_TERM_INIT: begin
        propose = 1'b1;
        propose_dst = REG_S0;
        propose_immediate = 1'b1;
      end
      STEP_CLEAR_S1: begin
        propose = 1'b1;
        propose_dst = REG_S1;
        propose_immediate = 1'b1;
      end
      STEP_CLEAR_Q2: begin
        propose = 1'b1;
        propose_dst = REG_Q2;
        propose_immediate = 1'b1;
      end
      STEP_CMUL_AB: begin
        propose = 1'b1;
        propose_op = OP_CMUL;
        propose_dst = REG_T0;
      end
      STEP_CMUL_C: begin
        propose = 1'b1;
        propose_op = OP_CMUL;
        propose_dst = REG_T0;
      end
      STEP_MAG2_Q: begin
        propose = 1'b1;
        propose_op = OP_MAG2;
        propose_dst = REG_T1;
      end
      STEP_CMULC: begin
        propose = 1'b1;
        propose_op = OP_CMULC;
        propose_dst = REG_T3;
      end
      STEP_NEWTON_T1: begin
        propose = 1'b1;
        propose_op = OP_NEWTON_T;
        propose_dst = REG_T2;
        propose_seed = 1'b1;
      end
      STEP_NEWTON_R1, STEP_NEWTON_R2: begin
        propose = 1'b1;
        propose_op = OP_NEWTON_R;
        propose_dst = REG_T2;
      end
      STEP_NEWTON_T2: begin
        propose = 1'b1;
        propose_op = OP_NEWTON_T;
        propose_dst = REG_T2;
      end
      STEP_RECIP_END: begin
        propose = 1'b1;
        propose_op = OP_RECIP_END;
        propose_dst = REG_T1;
      end
      STEP_SCALE_R: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T3;
        propose_shift = cube ? 2'd2 : 2'd1;
      end
      STEP_REAL_R: begin
        propose = 1'b1;
        propose_op = OP_REAL;
        propose_dst = REG_T0;
      end
      STEP_ROT_R: begin
        propose = 1'b1;
        propose_op = OP_ROT;
        propose_dst = REG_T1;
      end
      STEP_MAG2_R: begin
        propose = 1'b1;
        propose_op = OP_MAG2;
        propose_dst = REG_T2;
      end
      STEP_ADD_S0: begin
        propose = 1'b1;
        propose_op = OP_FADD;
        propose_dst = REG_S0;
      end
      STEP_ADD_S1: begin
        propose = 1'b1;
        propose_op = OP_FADD;
        propose_dst = REG_S1;
      end
      STEP_ADD_Q2: begin
        propose = 1'b1;
        propose_op = OP_FADD;
        propose_dst = REG_Q2;
      end
      STEP_COUNT: begin
        propose = 1'b1;
        propose_dst = REG_T0;
        propose_immediate = 1'b1;
        immediate_value = {12'd0, count};
      end
      STEP_COSINE_SUM: begin
        propose = 1'b1;
        propose_dst = REG_T4;
        propose_immediate = 1'b1;
        immediate_value = cosine_sum;
        immediate_exponent = -12'sd11;
      end
      STEP_COUNT_SQUARE: begin
        propose = 1'b1;
        propose_dst = REG_T1;
        propose_immediate = 1'b1;
        immediate_value = {8'd0, count_square};
      end
      STEP_MAG2_C: begin
        propose = 1'b1;
        propose_op = OP_MAG2;
        propose_dst = REG_T3;
      end
      STEP_DET: begin
        propose = 1'b1;
        propose_op = OP_FSUB;
        propose_dst = REG_T1;
      end
      STEP_A1: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T3;
      end
      STEP_A2: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T5;
      end
      STEP_B1: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T6;
      end
      STEP_B2: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T0;
      end
      STEP_DIFF_A: begin
        propose = 1'b1;
        propose_op = OP_FSUB;
        propose_dst = REG_T3;
      end
      STEP_DIFF_B: begin
        propose = 1'b1;
        propose_op = OP_FSUB;
        propose_dst = REG_T6;
      end
      STEP_CHECK_DET: begin
        check = 1'b1;
      end
      STEP_H0: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T3;
      end
      STEP_H1: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T6;
      end
      STEP_FIX0: begin
        propose = 1'b1;
        propose_op = OP_TAPFIX;
        propose_index = {term, 1'b0};
      end
      STEP_FIX1: begin
        propose = 1'b1;
        propose_op = OP_TAPFIX;
        propose_index = {term, 1'b1};
      end
      STEP_R1: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T4;
      end
      STEP_R2: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T5;
      end
      STEP_RES1: begin
        propose = 1'b1;
        propose_op = OP_FSUB;
        propose_dst = REG_T4;
      end
      STEP_RES2: begin
        propose = 1'b1;
        propose_op = OP_FSUB;
        propose_dst = REG_T4;
      end
      STEP_TOTAL: begin
        propose = 1'b1;
        propose_op = OP_FADD;
        propose_dst = REG_TOTAL;
      end
      STEP_RESFIX: begin
        propose = 1'b1;
        propose_op = OP_RESFIX;
        propose_index = 3'd6;
      end
      default: begin
        propose = 1'b0;
      end
    endcase
  end

  // An operand is read at issue, so it waits until no operation in flight
  // still writes it, except the one in the last stage, whose result is
  // forwarded. Every operation takes the same number of stages, which keeps
  // writes in issue order. The determinant check reads the register itself
  // and gets no forwarding.
  assign reads = check || (propose && !propose_immediate && (propose_op != OP_LOAD));

  always_comb begin
    hazard = 1'b0;
    for (int s = 1; s <= STAGES; s++) begin
      if (pipe_valid[s] && (pipe_op[s] != OP_TAPFIX) && (pipe_op[s] != OP_RESFIX) && ((s < STAGES) || check)) begin
        if ((pipe_dst[s] == read_address_a) && reads) begin
          hazard = 1'b1;
        end
        if ((pipe_dst[s] == read_address_b) && reads) begin
          hazard = 1'b1;
        end
      end
    end
  end

  assign forward_a = writes_back && (pipe_dst[STAGES] == read_address_a);
  assign forward_b = writes_back && (pipe_dst[STAGES] == read_address_b);

  assign issue = propose && !hazard;
  assign count_square = {4'd0, count} * {4'd0, count};

  always_comb begin
    if (propose || check) begin
      advance = !hazard;
    end else begin
      advance = 1'b1;
    end
  end

  // sequencing of the solve
  always_comb begin
    step_advanced = step;
    case (step)
      STEP_IDLE: begin
        if (store_start) begin
          step_advanced = STEP_STORE;
        end else if (solve_start) begin
          step_advanced = STEP_SOLVE_INIT;
        end
      end
      STEP_STORE: begin
        if ((int'(store_count) == NUM_ACCUMULATORS - 1) || (propose_dst == 5'd11)) begin
          step_advanced = STEP_STORE_WAIT;
        end
      end
      STEP_STORE_WAIT: begin
        if (pipe_valid[4:1] == 4'b0000) begin
          step_advanced = STEP_IDLE;
        end
      end
      STEP_SOLVE_INIT: begin
        step_advanced = STEP_TERM_INIT;
      end
      STEP_TERM_INIT: begin
        step_advanced = STEP_CLEAR_S1;
      end
      STEP_CLEAR_S1: begin
        step_advanced = STEP_CLEAR_Q2;
      end
      STEP_CLEAR_Q2: begin
        step_advanced = STEP_SCAN;
      end
      STEP_SCAN: begin
        if (scanned[9] && (scanned[11:10] == term) && !term_flag) begin
          step_advanced = STEP_CHECK_AB;
        end else if (entry == 4'd11) begin
          step_advanced = STEP_TERM_START;
        end
      end
      STEP_CHECK_AB: begin
        if (bad_a || bad_b) begin
          step_advanced = STEP_TERM_START;
        end else if (cube) begin
          step_advanced = STEP_CHECK_C;
        end else begin
          step_advanced = STEP_CMUL_AB;
        end
      end
      STEP_CHECK_C: begin
        if (bad_c) begin
          step_advanced = STEP_TERM_START;
        end else begin
          step_advanced = STEP_CMUL_AB;
        end
      end
      STEP_CMUL_AB: begin
        step_advanced = cube ? STEP_CMUL_C : STEP_MAG2_Q;
      end
      STEP_CMUL_C: begin
        step_advanced = STEP_MAG2_Q;
      end
      STEP_MAG2_Q: begin
        step_advanced = STEP_CMULC;
      end
      STEP_CMULC: begin
        step_advanced = STEP_NEWTON_T1;
      end
      STEP_NEWTON_T1: begin
        step_advanced = STEP_NEWTON_R1;
      end
      STEP_NEWTON_R1: begin
        step_advanced = STEP_NEWTON_T2;
      end
      STEP_NEWTON_T2: begin
        step_advanced = STEP_NEWTON_R2;
      end
      STEP_NEWTON_R2: begin
        step_advanced = STEP_RECIP_END;
      end
      STEP_RECIP_END: begin
        step_advanced = recip_in_term ? STEP_H0 : STEP_SCALE_R;
      end
      STEP_SCALE_R: begin
        step_advanced = STEP_REAL_R;
      end
      STEP_REAL_R: begin
        step_advanced = STEP_ROT_R;
      end
      STEP_ROT_R: begin
        step_advanced = STEP_MAG2_R;
      end
      STEP_MAG2_R: begin
        step_advanced = STEP_ADD_S0;
      end
      STEP_ADD_S0: begin
        step_advanced = STEP_ADD_S1;
      end
      STEP_ADD_S1: begin
        step_advanced = STEP_ADD_Q2;
      end
      STEP_ADD_Q2: begin
        step_advanced = (entry == 4'd11) ? STEP_TERM_START : STEP_SCAN;
      end
      STEP_TERM_START: begin
        if (term_flag || (count == 4'd0)) begin
          step_advanced = STEP_NEXT_TERM;
        end else begin
          step_advanced = STEP_COUNT;
        end
      end
      STEP_COUNT: begin
        step_advanced = STEP_COSINE_SUM;
      end
      STEP_COSINE_SUM: begin
        step_advanced = STEP_COUNT_SQUARE;
      end
      STEP_COUNT_SQUARE: begin
        step_advanced = STEP_MAG2_C;
      end
      STEP_MAG2_C: begin
        step_advanced = STEP_DET;
      end
      STEP_DET: begin
        step_advanced = STEP_A1;
      end
      STEP_A1: begin
        step_advanced = STEP_A2;
      end
      STEP_A2: begin
        step_advanced = STEP_B1;
      end
      STEP_B1: begin
        step_advanced = STEP_B2;
      end
      STEP_B2: begin
        step_advanced = STEP_DIFF_A;
      end
      STEP_DIFF_A: begin
        step_advanced = STEP_DIFF_B;
      end
      STEP_DIFF_B: begin
        step_advanced = STEP_CHECK_DET;
      end
      STEP_CHECK_DET: begin
        step_advanced = det_rejected ? STEP_NEXT_TERM : STEP_NEWTON_T1;
      end
      STEP_H0: begin
        step_advanced = STEP_H1;
      end
      STEP_H1: begin
        step_advanced = STEP_FIX0;
      end
      STEP_FIX0: begin
        step_advanced = STEP_FIX1;
      end
      STEP_FIX1: begin
        step_advanced = STEP_R1;
      end
      STEP_R1: begin
        step_advanced = STEP_R2;
      end
      STEP_R2: begin
        step_advanced = STEP_RES1;
      end
      STEP_RES1: begin
        step_advanced = STEP_RES2;
      end
      STEP_RES2: begin
        step_advanced = STEP_TOTAL;
      end
      STEP_TOTAL: begin
        step_advanced = STEP_NEXT_TERM;
      end
      STEP_NEXT_TERM: begin
        step_advanced = (term == 2'd2) ? STEP_RESFIX : STEP_TERM_INIT;
      end
      STEP_RESFIX: begin
        step_advanced = STEP_DRAIN;
      end
      STEP_DRAIN: begin
        if (pipe_valid == '0) begin
          step_advanced = STEP_IDLE;
        end
      end
      default: begin
        step_advanced = STEP_IDLE;
      end
    endcase
  end

  // The hazard decides only the final select, so it does not run through the
  // step decode.
  always_comb begin
    if (reset_q || cancel) begin
      step_next = STEP_IDLE;
    end else if (advance) begin
      step_next = step_advanced;
    end else begin
      step_next = step;
    end
  end

  always_ff @(posedge clk) begin
    step <= step_next;
  end

  always_ff @(posedge clk) begin
    if (reset_q || cancel) begin
      store_done <= 1'b0;
      solve_done <= 1'b0;
      operand_select <= 1'b0;
      term_error <= 3'b000;
    end else begin
      store_done <= (step == STEP_STORE_WAIT) && (pipe_valid[4:1] == 4'b0000);
      solve_done <= (step == STEP_DRAIN) && (pipe_valid == '0);
      if ((step == STEP_IDLE) && !store_start && solve_start) begin
        operand_select <= 1'b1;
      end else if ((step == STEP_DRAIN) && (pipe_valid == '0)) begin
        operand_select <= 1'b0;
      end
      if (step == STEP_SOLVE_INIT) begin
        term_error <= 3'b000;
      end else if (step == STEP_NEXT_TERM) begin
        term_error[term] <= term_flag;
      end
    end
  end

  // loop counters and sums of a term
  always_ff @(posedge clk) begin
    if (step == STEP_IDLE) begin
      store_count <= 3'd0;
      term <= 2'd0;
    end else if ((step == STEP_STORE) && issue) begin
      store_count <= store_count + 3'd1;
    end else if (step == STEP_NEXT_TERM) begin
      term <= term + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_TERM_INIT) begin
      entry <= 4'd0;
      count <= 4'd0;
      cosine_sum <= 16'sd0;
      term_flag <= 1'b0;
    end else begin
      if (((step == STEP_SCAN) && !(scanned[9] && (scanned[11:10] == term) && !term_flag)) || (step == STEP_ADD_Q2 && advance)) begin
        entry <= entry + 4'd1;
      end
      if (((step == STEP_CHECK_AB) && !hazard && (bad_a || bad_b)) || ((step == STEP_CHECK_C) && !hazard && bad_c)) begin
        term_flag <= 1'b1;
      end else if ((step == STEP_CHECK_DET) && !hazard && det_rejected) begin
        term_flag <= 1'b1;
      end
      if (((step == STEP_CHECK_AB) && !hazard && !bad_a && !bad_b && !cube) || ((step == STEP_CHECK_C) && !hazard && !bad_c)) begin
        count <= count + 4'd1;
        cosine_sum <= cosine_sum + 16'(entry_cosine);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_SCAN) begin
      entry_cosine <= scanned_cosine;
      entry_sine <= scanned_sine;
      cube <= (scanned[11:10] == 2'd1);
      entry_a <= scanned[15:12];
      entry_b <= scanned[19:16];
      entry_c <= scanned[23:20];
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_CMULC) begin
      recip_in_term <= 1'b0;
    end else if (step == STEP_CHECK_DET) begin
      recip_in_term <= 1'b1;
    end
  end

  // issue into stage 1
  always_ff @(posedge clk) begin
    if (reset_q || cancel) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[STAGES-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_op <= {pipe_op[STAGES-1:1], propose_op};
    pipe_dst <= {pipe_dst[STAGES-1:1], propose_dst};
    pipe_index <= {pipe_index[STAGES-1:1], propose_index};
  end

  always_ff @(posedge clk) begin
    if (propose_immediate) begin
      a_x <= immediate_value;
      a_y <= 16'sd0;
      a_e <= immediate_exponent;
    end else if (forward_a) begin
      a_x <= write_value[43:28];
      a_y <= write_value[27:12];
      a_e <= write_value[11:0];
    end else begin
      a_x <= read_a[43:28];
      a_y <= read_a[27:12];
      a_e <= read_a[11:0];
    end
    if (forward_b) begin
      b_x <= write_value[43:28];
      b_y <= write_value[27:12];
      b_e <= write_value[11:0];
    end else begin
      b_x <= read_b[43:28];
      b_y <= read_b[27:12];
      b_e <= read_b[11:0];
    end
    rotate_cosine <= entry_cosine;
    rotate_sine <= entry_sine;
    pipe_seed <= propose_seed;
    pipe_shift <= propose_shift;
  end

  // stage 1: multiplier operands, exponent, alignment difference
  always_comb begin
    case (a_x[13:10])
      4'd0: seed = 16'd31775;
      4'd1: seed = 16'd29959;
      4'd2: seed = 16'd28340;
      4'd3: seed = 16'd26887;
      4'd4: seed = 16'd25575;
      4'd5: seed = 16'd24385;
      4'd6: seed = 16'd23302;
      4'd7: seed = 16'd22310;
      4'd8: seed = 16'd21400;
      4'd9: seed = 16'd20560;
      4'd10: seed = 16'd19784;
      4'd11: seed = 16'd19065;
      4'd12: seed = 16'd18396;
      4'd13: seed = 16'd17772;
      4'd14: seed = 16'd17190;
      default: seed = 16'd16644;
    endcase
  end

  // B12 of each seed, so the seed does not pass through the rounding adder
  always_comb begin
    case (a_x[13:10])
      4'd0: seed_rounded = 12'd1986;
      4'd1: seed_rounded = 12'd1872;
      4'd2: seed_rounded = 12'd1771;
      4'd3: seed_rounded = 12'd1680;
      4'd4: seed_rounded = 12'd1598;
      4'd5: seed_rounded = 12'd1524;
      4'd6: seed_rounded = 12'd1456;
      4'd7: seed_rounded = 12'd1394;
      4'd8: seed_rounded = 12'd1338;
      4'd9: seed_rounded = 12'd1285;
      4'd10: seed_rounded = 12'd1237;
      4'd11: seed_rounded = 12'd1192;
      4'd12: seed_rounded = 12'd1150;
      4'd13: seed_rounded = 12'd1111;
      4'd14: seed_rounded = 12'd1074;
      default: seed_rounded = 12'd1040;
    endcase
  end

  assign reciprocal_in = pipe_seed ? seed : b_x;

  // Both ports read the same register for MAG2, so the rounded operand is
  // always taken from port b.
  operand_round u_round_x (
    .value   (b_x),
    .rounded (rounded_x)
  );

  operand_round u_round_y (
    .value   (b_y),
    .rounded (round_y)
  );

  assign round_x = pipe_seed ? seed_rounded : rounded_x;

  always_ff @(posedge clk) begin
    operand_a <= {a_y, a_x, a_y, a_x};
    operand_b[35:24] <= round_y;
    operand_b[47:36] <= round_x;
    case (pipe_op[1])
      OP_ROT: begin
        operand_b[11:0] <= rotate_cosine;
        operand_b[23:12] <= rotate_sine;
      end
      OP_NEWTON_R: begin
        operand_b[11:0] <= a_y[11:0];
        operand_b[23:12] <= round_y;
      end
      default: begin
        operand_b[11:0] <= round_x;
        operand_b[23:12] <= round_y;
      end
    endcase
  end

  assign exponent_a = 14'(a_e);
  assign exponent_b = 14'(b_e);
  assign exponent_difference = exponent_a - exponent_b;

  always_comb begin
    if (pipe_op[1] == OP_TAPFIX) begin
      fix_overflow = !exponent_a[13] && (exponent_a != 14'sd0);
    end else if (pipe_op[1] == OP_RESFIX) begin
      fix_overflow = exponent_a > -14'sd15;
    end else begin
      fix_overflow = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    difference_2 <= exponent_difference;
    exponent_a_2 <= exponent_a;
    exponent_b_2 <= exponent_b;
    shift_2 <= pipe_shift;
    magnitude_a_2 <= a_x[15] ? 17'(-a_x) : {1'b0, a_x};
    magnitude_b_2 <= b_x[15] ? 17'(-b_x) : {1'b0, b_x};
    negative_b_2 <= b_x[15] ^ (pipe_op[1] == OP_FSUB);
    carry_pipe[2] <= (pipe_op[1] == OP_NEWTON_T) ? reciprocal_in : a_x;
    overflow_pipe[2] <= fix_overflow;
    negative_pipe[2] <= a_x[15];
  end

  always_ff @(posedge clk) begin
    exponent_pipe[3] <= exponent_start;
    for (int k = 4; k <= 8; k++) begin
      exponent_pipe[k] <= exponent_pipe[k-1];
    end
    for (int k = 3; k <= 8; k++) begin
      carry_pipe[k] <= carry_pipe[k-1];
      overflow_pipe[k] <= overflow_pipe[k-1];
      negative_pipe[k] <= negative_pipe[k-1];
    end
  end

  // stage 2: result exponent
  always_comb begin
    case (pipe_op[2])
      OP_CMUL, OP_CMULC: exponent_start = exponent_a_2 + exponent_b_2 + 14'sd4;
      OP_SCALE: exponent_start = exponent_a_2 + exponent_b_2 + ((shift_2 == 2'd2) ? 14'sd78 : ((shift_2 == 2'd1) ? 14'sd41 : 14'sd4));
      OP_MAG2: exponent_start = exponent_a_2 + exponent_a_2 + 14'sd4;
      OP_ROT: exponent_start = exponent_a_2 - 14'sd11;
      OP_RECIP_END: exponent_start = -14'sd29 - exponent_b_2;
      OP_FADD, OP_FSUB: exponent_start = (difference_2[13] ? exponent_b_2 : exponent_a_2) - 14'sd15;
      OP_LOAD: exponent_start = 14'sd0;
      default: exponent_start = exponent_a_2;
    endcase
  end

  // stage 2: alignment shifts of FADD, and the scaling shifts of TAPFIX and RESFIX
  always_comb begin
    shift_a_full = difference_2[13] ? -difference_2 : 14'sd0;
    shift_b_full = difference_2[13] ? 14'sd0 : difference_2;
    if (pipe_op[2] == OP_TAPFIX) begin
      shift_a_full = -exponent_a_2;
    end else if (pipe_op[2] == OP_RESFIX) begin
      shift_a_full = -exponent_a_2 - 14'sd15;
    end
  end

  assign shift_a = (shift_a_full > 14'sd31) ? 6'd32 : shift_a_full[5:0];
  assign shift_b = (shift_b_full > 14'sd31) ? 6'd32 : shift_b_full[5:0];

  // stages 3 to 5: shift, then round and sign
  float_aligner u_align_a (
    .clk       (clk),
    .magnitude (magnitude_a_2),
    .negative  (negative_pipe[2]),
    .shift     (shift_a),
    .aligned   (aligned_a),
    .round     (round_a)
  );

  float_aligner u_align_b (
    .clk       (clk),
    .magnitude (magnitude_b_2),
    .negative  (negative_b_2),
    .shift     (shift_b),
    .aligned   (aligned_b),
    .round     (round_b)
  );

  // Stage 5: operand select of the sum. Subtraction inverts the right operand
  // here, and its carry-in, or the rounding increment of an aligned operand,
  // enters the sum below the least significant bit.
  assign product_0 = product[27:0];
  assign product_1 = product[55:28];
  assign product_2 = product[83:56];
  assign product_3 = product[111:84];
  assign selected_in_phase = accumulator_in_phase[40*pipe_index[5] +: 40];
  assign selected_quadrature = accumulator_quadrature[40*pipe_index[5] +: 40];

  always_comb begin
    sum_left = 40'(carry_pipe[5]);
    sum_right = 40'sd0;
    sum_subtract = 1'b0;
    sum_carry = 1'b0;
    sum_y_left = 40'sd0;
    sum_y_right = 40'sd0;
    sum_y_subtract = 1'b0;
    case (pipe_op[5])
      OP_CMUL: begin
        sum_left = 40'(product_0);
        sum_right = 40'(product_1);
        sum_subtract = 1'b1;
        sum_y_left = 40'(product_2);
        sum_y_right = 40'(product_3);
      end
      OP_CMULC: begin
        sum_left = 40'(product_0);
        sum_right = 40'(product_1);
        sum_y_left = 40'(product_3);
        sum_y_right = 40'(product_2);
        sum_y_subtract = 1'b1;
      end
      OP_MAG2: begin
        sum_left = 40'(product_0);
        sum_right = 40'(product_1);
      end
      OP_SCALE: begin
        sum_left = 40'(product_0);
        sum_y_left = 40'(product_3);
      end
      OP_ROT: begin
        sum_left = 40'(product_0);
        sum_right = 40'(product_1);
        sum_subtract = 1'b1;
      end
      OP_FADD, OP_FSUB: begin
        sum_left = 40'(aligned_a);
        sum_right = 40'(aligned_b);
        sum_carry = round_a || round_b;
      end
      OP_NEWTON_T: begin
        sum_left = 40'sd67108864;
        sum_right = 40'(product_0);
        sum_subtract = 1'b1;
      end
      OP_TAPFIX, OP_RESFIX: begin
        sum_left = 40'(aligned_a);
        sum_carry = round_a;
      end
      OP_NEWTON_R: begin
        sum_left = 40'(product_0);
      end
      OP_LOAD: begin
        sum_left = selected_in_phase;
        sum_y_left = selected_quadrature;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    addend_x_left <= {sum_left, sum_subtract || sum_carry};
    addend_x_right <= {sum_right ^ {40{sum_subtract}}, sum_subtract || sum_carry};
    addend_y_left <= {sum_y_left, sum_y_subtract};
    addend_y_right <= {sum_y_right ^ {40{sum_y_subtract}}, sum_y_subtract};
  end

  // Stages 6 and 7: carry-select sum, split at bit 20. Both upper sums are
  // registered and the carry selects between them after the register, so the
  // carry never runs through all 41 bits in one cycle.
  assign low_x = {1'b0, addend_x_left[20:0]} + {1'b0, addend_x_right[20:0]};
  assign low_y = {1'b0, addend_y_left[20:0]} + {1'b0, addend_y_right[20:0]};

  always_ff @(posedge clk) begin
    low_x_7 <= low_x[21:1];
    low_y_7 <= low_y[21:1];
    high_x_0 <= addend_x_left[40:21] + addend_x_right[40:21];
    high_x_1 <= addend_x_left[40:21] + addend_x_right[40:21] + 20'd1;
    high_y_0 <= addend_y_left[40:21] + addend_y_right[40:21];
    high_y_1 <= addend_y_left[40:21] + addend_y_right[40:21] + 20'd1;
    norm_exponent <= exponent_pipe[6];
  end

  assign sum_x = {low_x_7[20] ? high_x_1 : high_x_0, low_x_7[19:0], 1'b0};
  assign sum_y = {low_y_7[20] ? high_y_1 : high_y_0, low_y_7[19:0], 1'b0};
  assign norm_x = sum_x[40:1];
  assign norm_y = sum_y[40:1];

  // stages 7 to 9
  normalizer u_normalizer (
    .clk           (clk),
    .real_in       (norm_x),
    .imaginary_in  (norm_y),
    .exponent_in   (norm_exponent),
    .real_out      (result_x),
    .imaginary_out (result_y),
    .exponent_out  (result_e)
  );

  // stages 7 and 8: rounding, then limits, of the fixed-point results
  always_comb begin
    case (pipe_op[7])
      OP_NEWTON_T: raw_rounded = (norm_x[33:0] + 34'sd16384 - 34'(norm_x[39])) >>> 15;
      OP_NEWTON_R: raw_rounded = (norm_x[33:0] + 34'sd512 - 34'(norm_x[39])) >>> 10;
      default: raw_rounded = norm_x[33:0];
    endcase
  end

  always_ff @(posedge clk) begin
    raw_rounded_8 <= raw_rounded;
  end

  always_comb begin
    case (pipe_op[8])
      OP_NEWTON_T: raw_clamped = (raw_rounded_8 > 34'sd2047) ? 34'sd2047 : ((raw_rounded_8 < -34'sd2048) ? -34'sd2048 : raw_rounded_8);
      OP_TAPFIX: raw_clamped = (raw_rounded_8 > 34'sd32767) ? 34'sd32767 : ((raw_rounded_8 < -34'sd32768) ? -34'sd32768 : raw_rounded_8);
      default: raw_clamped = (raw_rounded_8 > 34'sd32767) ? 34'sd32767 : ((raw_rounded_8 < 34'sd0) ? 34'sd0 : raw_rounded_8);
    endcase
  end

  // a scaling shift past the top saturates in the direction of the sign
  always_comb begin
    if (overflow_pipe[8] && (pipe_op[8] == OP_TAPFIX)) begin
      raw_value = negative_pipe[8] ? -16'sd32768 : 16'sd32767;
    end else if (overflow_pipe[8] && (pipe_op[8] == OP_RESFIX)) begin
      raw_value = negative_pipe[8] ? 16'sd0 : 16'sd32767;
    end else begin
      raw_value = raw_clamped[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_op[8] == OP_NEWTON_T) begin
      raw_x_9 <= carry_pipe[8];
      raw_y_9 <= raw_value;
    end else begin
      raw_x_9 <= raw_value;
      raw_y_9 <= 16'sd0;
    end
  end

  // write back; results are cleared at the start of every solve
  assign writes_back = pipe_valid[STAGES] && (pipe_op[STAGES] != OP_TAPFIX) && (pipe_op[STAGES] != OP_RESFIX);

  always_comb begin
    if ((pipe_op[STAGES] == OP_NEWTON_T) || (pipe_op[STAGES] == OP_NEWTON_R)) begin
      write_value = {raw_x_9, raw_y_9, 12'd0};
    end else begin
      write_value = {result_x, result_y, result_e};
    end
  end

  always_ff @(posedge clk) begin
    if (writes_back) begin
      register_file[pipe_dst[STAGES]] <= write_value;
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_SOLVE_INIT) begin
      for (int i = 0; i < 7; i++) begin
        fixed[i] <= 16'd0;
      end
    end else if (pipe_valid[STAGES] && ((pipe_op[STAGES] == OP_TAPFIX) || (pipe_op[STAGES] == OP_RESFIX))) begin
      fixed[pipe_index[STAGES]] <= raw_x_9;
    end
  end

  assign taps = {fixed[5], fixed[4], fixed[3], fixed[2], fixed[1], fixed[0]};
  assign residual = fixed[6];

endmodule
