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

  localparam int STAGES = 8;

  logic                     reset_q;

  // control state
  logic [5:0]               step;
  logic [1:0]               term;
  logic [3:0]               entry;
  logic [2:0]               store_count;
  logic                     term_flag;
  logic [3:0]               count;
  logic signed [15:0]       cosine_sum;
  logic                     recip_in_term;

  logic [23:0]              scanned;
  logic [7:0]               entry_frequency;
  logic [3:0]               entry_a;
  logic [3:0]               entry_b;
  logic [3:0]               entry_c;
  logic                     cube;
  logic signed [11:0]       entry_cosine;
  logic signed [11:0]       entry_sine;

  // issue proposal
  logic                     propose;
  logic                     check;
  logic [3:0]               propose_op;
  logic [4:0]               propose_dst;
  logic [4:0]               propose_a;
  logic [4:0]               propose_b;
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
  logic [43:0]              read_a;
  logic [43:0]              read_b;
  logic                     bad_a;
  logic                     bad_b;
  logic                     bad_c;
  logic                     det_rejected;
  logic signed [11:0]       read_a_exponent;
  logic signed [11:0]       read_b_exponent;
  logic signed [15:0]       read_a_real;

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
  logic signed [15:0]       round_x_in;
  logic signed [15:0]       round_y_in;
  logic signed [11:0]       round_x;
  logic signed [11:0]       round_y;
  logic signed [15:0]       reciprocal_in;
  logic signed [13:0]       exponent_a;
  logic signed [13:0]       exponent_b;
  logic signed [13:0]       exponent_difference;
  logic signed [13:0]       exponent_start;
  logic signed [13:0]       shift_a_full;
  logic signed [13:0]       shift_b_full;
  logic [5:0]               shift_a;
  logic [5:0]               shift_b;
  logic                     fix_overflow;
  logic [16:0]              magnitude_a;
  logic [16:0]              magnitude_b;

  // stages 2 to 4
  logic signed [13:0]       exponent_2;
  logic signed [13:0]       exponent_3;
  logic signed [13:0]       exponent_4;
  logic signed [15:0]       carry_2;
  logic signed [15:0]       carry_3;
  logic signed [15:0]       carry_4;
  logic                     overflow_2;
  logic                     overflow_3;
  logic                     overflow_4;
  logic                     negative_2;
  logic                     negative_3;
  logic                     negative_4;
  logic signed [31:0]       aligned_a;
  logic signed [31:0]       aligned_b;
  logic signed [27:0]       product_0;
  logic signed [27:0]       product_1;
  logic signed [27:0]       product_2;
  logic signed [27:0]       product_3;

  // sum stage
  logic signed [33:0]       sum_left;
  logic signed [33:0]       sum_right;
  logic                     sum_subtract;
  logic signed [33:0]       sum_x;
  logic signed [28:0]       sum_y_left;
  logic signed [28:0]       sum_y_right;
  logic                     sum_y_subtract;
  logic signed [28:0]       sum_y;
  logic signed [39:0]       selected_in_phase;
  logic signed [39:0]       selected_quadrature;

  // stage 5 onwards
  logic signed [39:0]       norm_x;
  logic signed [39:0]       norm_y;
  logic signed [13:0]       norm_exponent;
  logic signed [15:0]       carry_5;
  logic                     overflow_5;
  logic                     negative_5;
  logic signed [33:0]       raw_rounded;
  logic signed [33:0]       raw_rounded_6;
  logic signed [15:0]       carry_6;
  logic                     overflow_6;
  logic                     negative_6;
  logic signed [33:0]       raw_clamped;
  logic signed [15:0]       raw_value;
  logic signed [15:0]       raw_x_7;
  logic signed [15:0]       raw_y_7;
  logic signed [15:0]       raw_x_8;
  logic signed [15:0]       raw_y_8;
  logic signed [15:0]       result_x;
  logic signed [15:0]       result_y;
  logic signed [11:0]       result_e;
  logic [15:0]              fixed [7];

  always_ff @(posedge clk) begin
    reset_q <= core_reset;
  end

  // entry under scan
  assign scanned = phasor_table[24*entry +: 24];

  quarter_wave_table u_cosine_table (
    .phase (entry_frequency + 8'd64),
    .sine  (entry_cosine)
  );

  quarter_wave_table u_sine_table (
    .phase (entry_frequency),
    .sine  (entry_sine)
  );

  // register reads
  assign read_a = register_file[propose_a];
  assign read_b = register_file[propose_b];

  assign read_a_exponent = read_a[11:0];
  assign read_b_exponent = read_b[11:0];
  assign read_a_real = read_a[43:28];

  // A reference must be a demodulated fundamental whose phasor is at least 2^28.
  assign bad_a = (entry_a > 4'd11) || phasor_table[24*entry_a + 9] || (read_a_exponent < 12'sd14);
  assign bad_b = (entry_b > 4'd11) || phasor_table[24*entry_b + 9] || (read_b_exponent < 12'sd14);
  assign bad_c = (entry_c > 4'd11) || phasor_table[24*entry_c + 9] || (read_a_exponent < 12'sd14);
  assign det_rejected = (read_a_real <= 16'sd0) || (read_a_exponent <= -12'sd21);

  // operation of each step
  always_comb begin
    propose = 1'b0;
    check = 1'b0;
    propose_op = OP_REAL;
    propose_dst = REG_T0;
    propose_a = REG_T0;
    propose_b = REG_T0;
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
      STEP_CHECK_AB: begin
        check = 1'b1;
        propose_a = {1'b0, entry_a};
        propose_b = {1'b0, entry_b};
      end
      STEP_CHECK_C: begin
        check = 1'b1;
        propose_a = {1'b0, entry_c};
        propose_b = {1'b0, entry_c};
      end
      STEP_CMUL_AB: begin
        propose = 1'b1;
        propose_op = OP_CMUL;
        propose_dst = REG_T0;
        propose_a = {1'b0, entry_a};
        propose_b = {1'b0, entry_b};
      end
      STEP_CMUL_C: begin
        propose = 1'b1;
        propose_op = OP_CMUL;
        propose_dst = REG_T0;
        propose_a = REG_T0;
        propose_b = {1'b0, entry_c};
      end
      STEP_MAG2_Q: begin
        propose = 1'b1;
        propose_op = OP_MAG2;
        propose_dst = REG_T1;
        propose_a = REG_T0;
        propose_b = REG_T0;
      end
      STEP_CMULC: begin
        propose = 1'b1;
        propose_op = OP_CMULC;
        propose_dst = REG_T3;
        propose_a = {1'b0, entry};
        propose_b = REG_T0;
      end
      STEP_NEWTON_T1: begin
        propose = 1'b1;
        propose_op = OP_NEWTON_T;
        propose_dst = REG_T2;
        propose_a = REG_T1;
        propose_b = REG_T1;
        propose_seed = 1'b1;
      end
      STEP_NEWTON_R1, STEP_NEWTON_R2: begin
        propose = 1'b1;
        propose_op = OP_NEWTON_R;
        propose_dst = REG_T2;
        propose_a = REG_T2;
        propose_b = REG_T2;
      end
      STEP_NEWTON_T2: begin
        propose = 1'b1;
        propose_op = OP_NEWTON_T;
        propose_dst = REG_T2;
        propose_a = REG_T1;
        propose_b = REG_T2;
      end
      STEP_RECIP_END: begin
        propose = 1'b1;
        propose_op = OP_RECIP_END;
        propose_dst = REG_T1;
        propose_a = REG_T2;
        propose_b = REG_T1;
      end
      STEP_SCALE_R: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T3;
        propose_a = REG_T3;
        propose_b = REG_T1;
        propose_shift = cube ? 2'd2 : 2'd1;
      end
      STEP_REAL_R: begin
        propose = 1'b1;
        propose_op = OP_REAL;
        propose_dst = REG_T0;
        propose_a = REG_T3;
        propose_b = REG_T3;
      end
      STEP_ROT_R: begin
        propose = 1'b1;
        propose_op = OP_ROT;
        propose_dst = REG_T1;
        propose_a = REG_T3;
        propose_b = REG_T3;
      end
      STEP_MAG2_R: begin
        propose = 1'b1;
        propose_op = OP_MAG2;
        propose_dst = REG_T2;
        propose_a = REG_T3;
        propose_b = REG_T3;
      end
      STEP_ADD_S0: begin
        propose = 1'b1;
        propose_op = OP_FADD;
        propose_dst = REG_S0;
        propose_a = REG_S0;
        propose_b = REG_T0;
      end
      STEP_ADD_S1: begin
        propose = 1'b1;
        propose_op = OP_FADD;
        propose_dst = REG_S1;
        propose_a = REG_S1;
        propose_b = REG_T1;
      end
      STEP_ADD_Q2: begin
        propose = 1'b1;
        propose_op = OP_FADD;
        propose_dst = REG_Q2;
        propose_a = REG_Q2;
        propose_b = REG_T2;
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
        propose_a = REG_T4;
        propose_b = REG_T4;
      end
      STEP_DET: begin
        propose = 1'b1;
        propose_op = OP_FSUB;
        propose_dst = REG_T1;
        propose_a = REG_T1;
        propose_b = REG_T3;
      end
      STEP_A1: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T3;
        propose_a = REG_S0;
        propose_b = REG_T0;
      end
      STEP_A2: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T5;
        propose_a = REG_S1;
        propose_b = REG_T4;
      end
      STEP_B1: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T6;
        propose_a = REG_S1;
        propose_b = REG_T0;
      end
      STEP_B2: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T0;
        propose_a = REG_S0;
        propose_b = REG_T4;
      end
      STEP_DIFF_A: begin
        propose = 1'b1;
        propose_op = OP_FSUB;
        propose_dst = REG_T3;
        propose_a = REG_T3;
        propose_b = REG_T5;
      end
      STEP_DIFF_B: begin
        propose = 1'b1;
        propose_op = OP_FSUB;
        propose_dst = REG_T6;
        propose_a = REG_T6;
        propose_b = REG_T0;
      end
      STEP_CHECK_DET: begin
        check = 1'b1;
        propose_a = REG_T1;
        propose_b = REG_T1;
      end
      STEP_H0: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T3;
        propose_a = REG_T3;
        propose_b = REG_T1;
      end
      STEP_H1: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T6;
        propose_a = REG_T6;
        propose_b = REG_T1;
      end
      STEP_FIX0: begin
        propose = 1'b1;
        propose_op = OP_TAPFIX;
        propose_a = REG_T3;
        propose_b = REG_T3;
        propose_index = {term, 1'b0};
      end
      STEP_FIX1: begin
        propose = 1'b1;
        propose_op = OP_TAPFIX;
        propose_a = REG_T6;
        propose_b = REG_T6;
        propose_index = {term, 1'b1};
      end
      STEP_R1: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T4;
        propose_a = REG_S0;
        propose_b = REG_T3;
      end
      STEP_R2: begin
        propose = 1'b1;
        propose_op = OP_SCALE;
        propose_dst = REG_T5;
        propose_a = REG_S1;
        propose_b = REG_T6;
      end
      STEP_RES1: begin
        propose = 1'b1;
        propose_op = OP_FSUB;
        propose_dst = REG_T4;
        propose_a = REG_Q2;
        propose_b = REG_T4;
      end
      STEP_RES2: begin
        propose = 1'b1;
        propose_op = OP_FSUB;
        propose_dst = REG_T4;
        propose_a = REG_T4;
        propose_b = REG_T5;
      end
      STEP_TOTAL: begin
        propose = 1'b1;
        propose_op = OP_FADD;
        propose_dst = REG_TOTAL;
        propose_a = REG_TOTAL;
        propose_b = REG_T4;
      end
      STEP_RESFIX: begin
        propose = 1'b1;
        propose_op = OP_RESFIX;
        propose_a = REG_TOTAL;
        propose_b = REG_TOTAL;
        propose_index = 3'd6;
      end
      default: begin
        propose = 1'b0;
      end
    endcase
  end

  // An operand is read at issue, so it waits until no operation in flight
  // still writes it. Every operation takes the same number of stages, which
  // keeps writes in issue order.
  assign reads = check || (propose && !propose_immediate && (propose_op != OP_LOAD));

  always_comb begin
    hazard = 1'b0;
    for (int s = 1; s <= STAGES; s++) begin
      if (pipe_valid[s] && (pipe_op[s] != OP_TAPFIX) && (pipe_op[s] != OP_RESFIX)) begin
        if ((pipe_dst[s] == propose_a) && reads) begin
          hazard = 1'b1;
        end
        if ((pipe_dst[s] == propose_b) && reads) begin
          hazard = 1'b1;
        end
      end
    end
  end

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
  always_ff @(posedge clk) begin
    if (reset_q || cancel) begin
      step <= STEP_IDLE;
      store_done <= 1'b0;
      solve_done <= 1'b0;
      operand_select <= 1'b0;
      term_error <= 3'b000;
    end else begin
      store_done <= 1'b0;
      solve_done <= 1'b0;
      if (advance) begin
        case (step)
          STEP_IDLE: begin
            if (store_start) begin
              step <= STEP_STORE;
            end else if (solve_start) begin
              step <= STEP_SOLVE_INIT;
              operand_select <= 1'b1;
            end
          end
          STEP_STORE: begin
            if ((int'(store_count) == NUM_ACCUMULATORS - 1) || (propose_dst == 5'd11)) begin
              step <= STEP_STORE_WAIT;
            end
          end
          STEP_STORE_WAIT: begin
            if (!(pipe_valid[1] || pipe_valid[2] || pipe_valid[3])) begin
              step <= STEP_IDLE;
              store_done <= 1'b1;
            end
          end
          STEP_SOLVE_INIT: begin
            step <= STEP_TERM_INIT;
            term_error <= 3'b000;
          end
          STEP_TERM_INIT: begin
            step <= STEP_CLEAR_S1;
          end
          STEP_CLEAR_S1: begin
            step <= STEP_CLEAR_Q2;
          end
          STEP_CLEAR_Q2: begin
            step <= STEP_SCAN;
          end
          STEP_SCAN: begin
            if (scanned[9] && (scanned[11:10] == term) && !term_flag) begin
              step <= STEP_CHECK_AB;
            end else if (entry == 4'd11) begin
              step <= STEP_TERM_START;
            end
          end
          STEP_CHECK_AB: begin
            if (bad_a || bad_b) begin
              step <= STEP_TERM_START;
            end else if (cube) begin
              step <= STEP_CHECK_C;
            end else begin
              step <= STEP_CMUL_AB;
            end
          end
          STEP_CHECK_C: begin
            if (bad_c) begin
              step <= STEP_TERM_START;
            end else begin
              step <= STEP_CMUL_AB;
            end
          end
          STEP_CMUL_AB: begin
            step <= cube ? STEP_CMUL_C : STEP_MAG2_Q;
          end
          STEP_CMUL_C: begin
            step <= STEP_MAG2_Q;
          end
          STEP_MAG2_Q: begin
            step <= STEP_CMULC;
          end
          STEP_CMULC: begin
            step <= STEP_NEWTON_T1;
          end
          STEP_NEWTON_T1: begin
            step <= STEP_NEWTON_R1;
          end
          STEP_NEWTON_R1: begin
            step <= STEP_NEWTON_T2;
          end
          STEP_NEWTON_T2: begin
            step <= STEP_NEWTON_R2;
          end
          STEP_NEWTON_R2: begin
            step <= STEP_RECIP_END;
          end
          STEP_RECIP_END: begin
            step <= recip_in_term ? STEP_H0 : STEP_SCALE_R;
          end
          STEP_SCALE_R: begin
            step <= STEP_REAL_R;
          end
          STEP_REAL_R: begin
            step <= STEP_ROT_R;
          end
          STEP_ROT_R: begin
            step <= STEP_MAG2_R;
          end
          STEP_MAG2_R: begin
            step <= STEP_ADD_S0;
          end
          STEP_ADD_S0: begin
            step <= STEP_ADD_S1;
          end
          STEP_ADD_S1: begin
            step <= STEP_ADD_Q2;
          end
          STEP_ADD_Q2: begin
            step <= (entry == 4'd11) ? STEP_TERM_START : STEP_SCAN;
          end
          STEP_TERM_START: begin
            if (term_flag || (count == 4'd0)) begin
              step <= STEP_NEXT_TERM;
            end else begin
              step <= STEP_COUNT;
            end
          end
          STEP_COUNT: begin
            step <= STEP_COSINE_SUM;
          end
          STEP_COSINE_SUM: begin
            step <= STEP_COUNT_SQUARE;
          end
          STEP_COUNT_SQUARE: begin
            step <= STEP_MAG2_C;
          end
          STEP_MAG2_C: begin
            step <= STEP_DET;
          end
          STEP_DET: begin
            step <= STEP_A1;
          end
          STEP_A1: begin
            step <= STEP_A2;
          end
          STEP_A2: begin
            step <= STEP_B1;
          end
          STEP_B1: begin
            step <= STEP_B2;
          end
          STEP_B2: begin
            step <= STEP_DIFF_A;
          end
          STEP_DIFF_A: begin
            step <= STEP_DIFF_B;
          end
          STEP_DIFF_B: begin
            step <= STEP_CHECK_DET;
          end
          STEP_CHECK_DET: begin
            step <= det_rejected ? STEP_NEXT_TERM : STEP_NEWTON_T1;
          end
          STEP_H0: begin
            step <= STEP_H1;
          end
          STEP_H1: begin
            step <= STEP_FIX0;
          end
          STEP_FIX0: begin
            step <= STEP_FIX1;
          end
          STEP_FIX1: begin
            step <= STEP_R1;
          end
          STEP_R1: begin
            step <= STEP_R2;
          end
          STEP_R2: begin
            step <= STEP_RES1;
          end
          STEP_RES1: begin
            step <= STEP_RES2;
          end
          STEP_RES2: begin
            step <= STEP_TOTAL;
          end
          STEP_TOTAL: begin
            step <= STEP_NEXT_TERM;
          end
          STEP_NEXT_TERM: begin
            term_error[term] <= term_flag;
            step <= (term == 2'd2) ? STEP_RESFIX : STEP_TERM_INIT;
          end
          STEP_RESFIX: begin
            step <= STEP_DRAIN;
          end
          STEP_DRAIN: begin
            if (pipe_valid == '0) begin
              step <= STEP_IDLE;
              solve_done <= 1'b1;
              operand_select <= 1'b0;
            end
          end
          default: begin
            step <= STEP_IDLE;
          end
        endcase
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
      entry_frequency <= scanned[7:0];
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
    end else begin
      a_x <= read_a[43:28];
      a_y <= read_a[27:12];
      a_e <= read_a[11:0];
    end
    b_x <= read_b[43:28];
    b_y <= read_b[27:12];
    b_e <= read_b[11:0];
    rotate_cosine <= entry_cosine;
    rotate_sine <= entry_sine;
    pipe_seed <= propose_seed;
    pipe_shift <= propose_shift;
  end

  // stage 1: multiplier operands, exponent and alignment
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

  assign reciprocal_in = pipe_seed ? seed : b_x;

  always_comb begin
    if (pipe_op[1] == OP_MAG2) begin
      round_x_in = a_x;
      round_y_in = a_y;
    end else if (pipe_op[1] == OP_NEWTON_T) begin
      round_x_in = reciprocal_in;
      round_y_in = b_y;
    end else begin
      round_x_in = b_x;
      round_y_in = b_y;
    end
  end

  operand_round u_round_x (
    .value   (round_x_in),
    .rounded (round_x)
  );

  operand_round u_round_y (
    .value   (round_y_in),
    .rounded (round_y)
  );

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
    case (pipe_op[1])
      OP_CMUL, OP_CMULC: exponent_start = exponent_a + exponent_b + 14'sd4;
      OP_SCALE: exponent_start = exponent_a + exponent_b + 14'sd4 + ((pipe_shift == 2'd2) ? 14'sd74 : ((pipe_shift == 2'd1) ? 14'sd37 : 14'sd0));
      OP_MAG2: exponent_start = exponent_a + exponent_a + 14'sd4;
      OP_ROT: exponent_start = exponent_a - 14'sd11;
      OP_RECIP_END: exponent_start = -14'sd29 - exponent_b;
      OP_FADD, OP_FSUB: exponent_start = (exponent_difference[13] ? exponent_b : exponent_a) - 14'sd15;
      OP_LOAD: exponent_start = 14'sd0;
      default: exponent_start = exponent_a;
    endcase
  end

  // Alignment shifts of FADD, and the scaling shifts of TAPFIX and RESFIX.
  always_comb begin
    fix_overflow = 1'b0;
    shift_a_full = exponent_difference[13] ? -exponent_difference : 14'sd0;
    shift_b_full = exponent_difference[13] ? 14'sd0 : exponent_difference;
    if (pipe_op[1] == OP_TAPFIX) begin
      shift_a_full = -exponent_a;
      fix_overflow = !exponent_a[13] && (exponent_a != 14'sd0);
    end else if (pipe_op[1] == OP_RESFIX) begin
      shift_a_full = -exponent_a - 14'sd15;
      fix_overflow = exponent_a > -14'sd15;
    end
  end

  assign shift_a = (shift_a_full > 14'sd31) ? 6'd32 : shift_a_full[5:0];
  assign shift_b = (shift_b_full > 14'sd31) ? 6'd32 : shift_b_full[5:0];
  assign magnitude_a = a_x[15] ? 17'(-a_x) : {1'b0, a_x};
  assign magnitude_b = b_x[15] ? 17'(-b_x) : {1'b0, b_x};

  float_aligner u_align_a (
    .clk       (clk),
    .magnitude (magnitude_a),
    .negative  (a_x[15]),
    .shift     (shift_a),
    .aligned   (aligned_a)
  );

  float_aligner u_align_b (
    .clk       (clk),
    .magnitude (magnitude_b),
    .negative  (b_x[15] ^ (pipe_op[1] == OP_FSUB)),
    .shift     (shift_b),
    .aligned   (aligned_b)
  );

  always_ff @(posedge clk) begin
    exponent_2 <= exponent_start;
    carry_2 <= (pipe_op[1] == OP_NEWTON_T) ? reciprocal_in : a_x;
    overflow_2 <= fix_overflow;
    negative_2 <= a_x[15];
    exponent_3 <= exponent_2;
    carry_3 <= carry_2;
    overflow_3 <= overflow_2;
    negative_3 <= negative_2;
    exponent_4 <= exponent_3;
    carry_4 <= carry_3;
    overflow_4 <= overflow_3;
    negative_4 <= negative_3;
  end

  // stage 4: sums of the products, or of the aligned operands
  assign product_0 = product[27:0];
  assign product_1 = product[55:28];
  assign product_2 = product[83:56];
  assign product_3 = product[111:84];
  assign selected_in_phase = accumulator_in_phase[40*pipe_index[4] +: 40];
  assign selected_quadrature = accumulator_quadrature[40*pipe_index[4] +: 40];

  always_comb begin
    sum_left = 34'(product_0);
    sum_right = 34'sd0;
    sum_subtract = 1'b0;
    sum_y_left = 29'sd0;
    sum_y_right = 29'sd0;
    sum_y_subtract = 1'b0;
    case (pipe_op[4])
      OP_CMUL: begin
        sum_right = 34'(product_1);
        sum_subtract = 1'b1;
        sum_y_left = 29'(product_2);
        sum_y_right = 29'(product_3);
      end
      OP_CMULC: begin
        sum_right = 34'(product_1);
        sum_y_left = 29'(product_3);
        sum_y_right = 29'(product_2);
        sum_y_subtract = 1'b1;
      end
      OP_MAG2: begin
        sum_right = 34'(product_1);
      end
      OP_SCALE: begin
        sum_y_left = 29'(product_3);
      end
      OP_ROT: begin
        sum_right = 34'(product_1);
        sum_subtract = 1'b1;
      end
      OP_FADD, OP_FSUB: begin
        sum_left = 34'(aligned_a);
        sum_right = 34'(aligned_b);
      end
      OP_NEWTON_T: begin
        sum_left = 34'sd67108864;
        sum_right = 34'(product_0);
        sum_subtract = 1'b1;
      end
      OP_TAPFIX, OP_RESFIX: begin
        sum_left = 34'(aligned_a);
      end
      OP_NEWTON_R: begin
        sum_left = 34'(product_0);
      end
      default: begin
        sum_left = 34'(carry_4);
      end
    endcase
  end

  assign sum_x = sum_subtract ? (sum_left - sum_right) : (sum_left + sum_right);
  assign sum_y = sum_y_subtract ? (sum_y_left - sum_y_right) : (sum_y_left + sum_y_right);

  always_ff @(posedge clk) begin
    if (pipe_op[4] == OP_LOAD) begin
      norm_x <= selected_in_phase;
      norm_y <= selected_quadrature;
    end else begin
      norm_x <= 40'(sum_x);
      norm_y <= 40'(sum_y);
    end
    norm_exponent <= exponent_4;
    carry_5 <= carry_4;
    overflow_5 <= overflow_4;
    negative_5 <= negative_4;
  end

  normalizer u_normalizer (
    .clk           (clk),
    .real_in       (norm_x),
    .imaginary_in  (norm_y),
    .exponent_in   (norm_exponent),
    .real_out      (result_x),
    .imaginary_out (result_y),
    .exponent_out  (result_e)
  );

  // stages 5 and 6: rounding, then limits, of the fixed-point results
  always_comb begin
    case (pipe_op[5])
      OP_NEWTON_T: raw_rounded = (norm_x[33:0] + 34'sd16384 - 34'(norm_x[39])) >>> 15;
      OP_NEWTON_R: raw_rounded = (norm_x[33:0] + 34'sd512 - 34'(norm_x[39])) >>> 10;
      default: raw_rounded = norm_x[33:0];
    endcase
  end

  always_ff @(posedge clk) begin
    raw_rounded_6 <= raw_rounded;
    carry_6 <= carry_5;
    overflow_6 <= overflow_5;
    negative_6 <= negative_5;
  end

  always_comb begin
    case (pipe_op[6])
      OP_NEWTON_T: raw_clamped = (raw_rounded_6 > 34'sd2047) ? 34'sd2047 : ((raw_rounded_6 < -34'sd2048) ? -34'sd2048 : raw_rounded_6);
      OP_TAPFIX: raw_clamped = (raw_rounded_6 > 34'sd32767) ? 34'sd32767 : ((raw_rounded_6 < -34'sd32768) ? -34'sd32768 : raw_rounded_6);
      default: raw_clamped = (raw_rounded_6 > 34'sd32767) ? 34'sd32767 : ((raw_rounded_6 < 34'sd0) ? 34'sd0 : raw_rounded_6);
    endcase
  end

  // a scaling shift past the top saturates in the direction of the sign
  always_comb begin
    if (overflow_6 && (pipe_op[6] == OP_TAPFIX)) begin
      raw_value = negative_6 ? -16'sd32768 : 16'sd32767;
    end else if (overflow_6 && (pipe_op[6] == OP_RESFIX)) begin
      raw_value = negative_6 ? 16'sd0 : 16'sd32767;
    end else begin
      raw_value = raw_clamped[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_op[6] == OP_NEWTON_T) begin
      raw_x_7 <= carry_6;
      raw_y_7 <= raw_value;
    end else begin
      raw_x_7 <= raw_value;
      raw_y_7 <= 16'sd0;
    end
    raw_x_8 <= raw_x_7;
    raw_y_8 <= raw_y_7;
  end

  // write back; results are cleared at the start of every solve
  always_ff @(posedge clk) begin
    if (pipe_valid[STAGES] && (pipe_op[STAGES] != OP_TAPFIX) && (pipe_op[STAGES] != OP_RESFIX)) begin
      if ((pipe_op[STAGES] == OP_NEWTON_T) || (pipe_op[STAGES] == OP_NEWTON_R)) begin
        register_file[pipe_dst[STAGES]] <= {raw_x_8, raw_y_8, 12'd0};
      end else begin
        register_file[pipe_dst[STAGES]] <= {result_x, result_y, result_e};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_SOLVE_INIT) begin
      for (int i = 0; i < 7; i++) begin
        fixed[i] <= 16'd0;
      end
    end else if (pipe_valid[STAGES] && ((pipe_op[STAGES] == OP_TAPFIX) || (pipe_op[STAGES] == OP_RESFIX))) begin
      fixed[pipe_index[STAGES]] <= raw_x_8;
    end
  end

  assign taps = {fixed[5], fixed[4], fixed[3], fixed[2], fixed[1], fixed[0]};
  assign residual = fixed[6];

endmodule
