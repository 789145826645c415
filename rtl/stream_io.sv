module stream_io (
  input  logic        clk,
  input  logic        core_reset,

  input  logic [31:0] south_data,
  input  logic        south_burst,
  input  logic [31:0] west_data,
  output logic [31:0] east_data,

  output logic [31:0] own_stage1,
  output logic [31:0] own_stage3,
  output logic [31:0] own_stage5,
  output logic [31:0] own_stage10,
  output logic [31:0] neighbor_stage5,
  output logic        valid_stage7,
  output logic        valid_stage11,

  output logic [31:0] capture_own,
  output logic [31:0] capture_neighbor,
  output logic        capture_burst,
  output logic        capture_valid
);

  logic              reset_q;
  logic [31:0]       south_word;
  logic [31:0]       middle_word;
  logic [31:0]       east_word;
  logic [31:0]       west_word;
  logic [31:0]       travel_word;
  logic [10:2][31:0] own_delay;
  logic [4:1]        burst_delay;
  logic [11:1]       stage_valid;

  always_ff @(posedge clk) begin
    reset_q <= core_reset;
  end

  // edge and chain registers
  always_ff @(posedge clk) begin
    south_word <= south_data;
    middle_word <= south_word;
    west_word <= west_data;
    travel_word <= west_word;
  end

  // east_data reads zero until the first word captured after a reset reaches it
  always_ff @(posedge clk) begin
    if (reset_q || !stage_valid[2]) begin
      east_word <= '0;
    end else begin
      east_word <= middle_word;
    end
  end

  assign east_data = east_word;

  // own samples and burst flag
  always_ff @(posedge clk) begin
    own_delay <= {own_delay[9:2], south_word};
    burst_delay <= {burst_delay[3:1], south_burst};
  end

  // valid bit of every stage
  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[10:1], 1'b1};
    end
  end

  // toward the corrector
  assign own_stage1 = south_word;
  assign own_stage3 = own_delay[3];
  assign own_stage5 = own_delay[5];
  assign own_stage10 = own_delay[10];
  assign neighbor_stage5 = travel_word;
  assign valid_stage7 = stage_valid[7];
  assign valid_stage11 = stage_valid[11];

  // toward capture
  assign capture_own = own_delay[4];
  assign capture_neighbor = west_word;
  assign capture_burst = burst_delay[4];
  assign capture_valid = stage_valid[4];

endmodule
