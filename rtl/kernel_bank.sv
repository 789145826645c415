module kernel_bank (
  input  logic         clk,
  input  logic         core_reset,

  input  logic         kernel_write_valid,
  input  logic [6:0]   kernel_write_entry,
  input  logic [127:0] kernel_write_data,

  input  logic         load_request,
  input  logic [6:0]   load_entry,
  output logic         load_done,

  input  logic         window_request,
  input  logic         window_write,
  input  logic [6:0]   window_entry,
  input  logic [127:0] window_write_data,
  output logic         window_done,
  output logic [127:0] window_read_data,

  output logic [95:0]  active_taps
);

  logic         reset_q;
  logic         command_pending;
  logic         command_load;
  logic         command_write;
  logic [6:0]   command_entry;
  logic         command_issue;
  logic         read_valid;
  logic         copy_valid;
  logic         memory_enable;
  logic         memory_write;
  logic [6:0]   memory_address;
  logic [127:0] memory_write_data;
  logic [63:0]  low_read_data;
  logic [63:0]  high_read_data;
  logic [127:0] shadow_entry;

  always_ff @(posedge clk) begin
    reset_q <= core_reset;
  end

  // one command at a time from the apb handshake
  always_ff @(posedge clk) begin
    if (reset_q) begin
      command_pending <= 1'b0;
    end else if (load_request || window_request) begin
      command_pending <= 1'b1;
    end else if (command_issue) begin
      command_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_request) begin
      command_load <= 1'b1;
      command_write <= 1'b0;
      command_entry <= load_entry;
    end else if (window_request) begin
      command_load <= 1'b0;
      command_write <= window_write;
      command_entry <= window_entry;
    end
  end

  // the solver write goes ahead of the pending command
  assign command_issue = command_pending && !kernel_write_valid;

  assign memory_enable = !reset_q && (kernel_write_valid || command_pending);
  assign memory_write = kernel_write_valid || command_write;
  assign memory_address = kernel_write_valid ? kernel_write_entry : command_entry;
  assign memory_write_data = kernel_write_valid ? kernel_write_data : window_write_data;

  sram_kernel u_sram_low (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_write_data[63:0]),
    .read_data    (low_read_data)
  );

  sram_kernel u_sram_high (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (memory_write_data[127:64]),
    .read_data    (high_read_data)
  );

  // read pipeline
  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_valid <= 1'b0;
      copy_valid <= 1'b0;
      load_done <= 1'b0;
      window_done <= 1'b0;
    end else begin
      read_valid <= command_issue && !command_write;
      copy_valid <= read_valid && command_load;
      load_done <= copy_valid;
      window_done <= (read_valid && !command_load) || (command_issue && command_write);
    end
  end

  // shadow entry, also the held window read data
  always_ff @(posedge clk) begin
    if (read_valid) begin
      shadow_entry <= {high_read_data, low_read_data};
    end
  end

  assign window_read_data = shadow_entry;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      active_taps <= '0;
    end else if (copy_valid) begin
      active_taps <= shadow_entry[95:0];
    end
  end

endmodule
