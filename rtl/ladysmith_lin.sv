module ladysmith_lin #(
  parameter int NUM_ACCUMULATORS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] south_data,
  input  logic        south_burst,
  input  logic [31:0] west_data,
  output logic [31:0] east_data,
  output logic [31:0] north_data,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         core_reset;
  logic         apb_reset;

  logic [31:0]  own_stage1;
  logic [31:0]  own_stage3;
  logic [31:0]  own_stage5;
  logic [31:0]  own_stage10;
  logic [31:0]  neighbor_stage5;
  logic         valid_stage7;
  logic         valid_stage11;
  logic [31:0]  capture_own;
  logic [31:0]  capture_neighbor;
  logic         capture_burst;
  logic         capture_valid;

  logic         cal_start;
  logic         cal_abort;
  logic [287:0] phasor_table;
  logic [6:0]   cal_target;
  logic [15:0]  cal_tag;
  logic         cal_done;
  logic         cal_result_wrote;
  logic         cal_result_aborted;
  logic         cal_result_short_burst;
  logic [2:0]   cal_result_term_error;
  logic [15:0]  cal_result_cycles;
  logic         calibration_busy;
  logic         capture_read_request;
  logic [9:0]   capture_read_index;
  logic         capture_read_done;
  logic [63:0]  capture_read_data;

  logic         kernel_write_valid;
  logic [6:0]   kernel_write_entry;
  logic [127:0] kernel_write_data;
  logic         load_request;
  logic [6:0]   load_entry;
  logic         load_done;
  logic         window_request;
  logic         window_write;
  logic [6:0]   window_entry;
  logic [127:0] window_write_data;
  logic         window_done;
  logic [127:0] window_read_data;
  logic [95:0]  active_taps;

  // resets
  reset_sync u_reset_core (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .scan_mode   (scan_mode),
    .reset       (core_reset)
  );

  reset_sync u_reset_apb (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .scan_mode   (scan_mode),
    .reset       (apb_reset)
  );

  // stream and correction
  stream_io u_stream (
    .clk              (clk),
    .core_reset       (core_reset),
    .south_data       (south_data),
    .south_burst      (south_burst),
    .west_data        (west_data),
    .east_data        (east_data),
    .own_stage1       (own_stage1),
    .own_stage3       (own_stage3),
    .own_stage5       (own_stage5),
    .own_stage10      (own_stage10),
    .neighbor_stage5  (neighbor_stage5),
    .valid_stage7     (valid_stage7),
    .valid_stage11    (valid_stage11),
    .capture_own      (capture_own),
    .capture_neighbor (capture_neighbor),
    .capture_burst    (capture_burst),
    .capture_valid    (capture_valid)
  );

  corrector u_corrector (
    .clk             (clk),
    .core_reset      (core_reset),
    .own_stage1      (own_stage1),
    .own_stage3      (own_stage3),
    .own_stage5      (own_stage5),
    .own_stage10     (own_stage10),
    .neighbor_stage5 (neighbor_stage5),
    .valid_stage7    (valid_stage7),
    .valid_stage11   (valid_stage11),
    .active_taps     (active_taps),
    .north_data      (north_data)
  );

  // calibration
  calibration_engine #(
    .NUM_ACCUMULATORS (NUM_ACCUMULATORS)
  ) u_calibration (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .capture_own            (capture_own),
    .capture_neighbor       (capture_neighbor),
    .capture_burst          (capture_burst),
    .capture_valid          (capture_valid),
    .cal_start              (cal_start),
    .cal_abort              (cal_abort),
    .phasor_table           (phasor_table),
    .cal_target             (cal_target),
    .cal_tag                (cal_tag),
    .cal_done               (cal_done),
    .cal_result_wrote       (cal_result_wrote),
    .cal_result_aborted     (cal_result_aborted),
    .cal_result_short_burst (cal_result_short_burst),
    .cal_result_term_error  (cal_result_term_error),
    .cal_result_cycles      (cal_result_cycles),
    .busy                   (calibration_busy),
    .kernel_write_valid     (kernel_write_valid),
    .kernel_write_entry     (kernel_write_entry),
    .kernel_write_data      (kernel_write_data),
    .capture_read_request   (capture_read_request),
    .capture_read_index     (capture_read_index),
    .capture_read_done      (capture_read_done),
    .capture_read_data      (capture_read_data)
  );

  kernel_bank u_kernel_bank (
    .clk                (clk),
    .core_reset         (core_reset),
    .kernel_write_valid (kernel_write_valid),
    .kernel_write_entry (kernel_write_entry),
    .kernel_write_data  (kernel_write_data),
    .load_request       (load_request),
    .load_entry         (load_entry),
    .load_done          (load_done),
    .window_request     (window_request),
    .window_write       (window_write),
    .window_entry       (window_entry),
    .window_write_data  (window_write_data),
    .window_done        (window_done),
    .window_read_data   (window_read_data),
    .active_taps        (active_taps)
  );

  // register interface
  apb_control #(
    .NUM_ACCUMULATORS (NUM_ACCUMULATORS)
  ) u_apb_control (
    .pclk                   (pclk),
    .apb_reset              (apb_reset),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .clk                    (clk),
    .core_reset             (core_reset),
    .cal_start              (cal_start),
    .cal_abort              (cal_abort),
    .phasor_table           (phasor_table),
    .cal_target             (cal_target),
    .cal_tag                (cal_tag),
    .cal_done               (cal_done),
    .cal_result_wrote       (cal_result_wrote),
    .cal_result_aborted     (cal_result_aborted),
    .cal_result_short_burst (cal_result_short_burst),
    .cal_result_term_error  (cal_result_term_error),
    .cal_result_cycles      (cal_result_cycles),
    .calibration_busy       (calibration_busy),
    .capture_read_request   (capture_read_request),
    .capture_read_index     (capture_read_index),
    .capture_read_done      (capture_read_done),
    .capture_read_data      (capture_read_data),
    .load_request           (load_request),
    .load_entry             (load_entry),
    .load_done              (load_done),
    .window_request         (window_request),
    .window_write           (window_write),
    .window_entry           (window_entry),
    .window_write_data      (window_write_data),
    .window_done            (window_done),
    .window_read_data       (window_read_data)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
