module rgn_top_antenna (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ant_in_valid,
  input  logic [31:0] ant_in_data,
  input  logic        ant_in_slot_start,
  input  logic        ant_in_slot_parity,

  input  logic        bist_active,
  input  logic        fill_restart,
  input  logic [9:0]  delay,

  output logic        sample_valid,
  output logic        sample_slot_start,
  output logic        sample_slot_parity,
  output logic [9:0]  sample_index,

  output logic [3:0]  bank_read_enable,
  output logic [3:0]  bank_write_enable,
  output logic [7:0]  bank_addr,
  output logic [31:0] bank_write_data,
  input  logic [31:0] bank_read_data [4],

  output logic        delayed_valid,
  output logic [31:0] delayed_data
);

  logic [31:0] sample_data;
  logic [9:0]  next_index;
  logic [10:0] fill_count;
  logic        accept;
  logic [9:0]  read_index;
  logic        read_valid;
  logic        read_live;
  logic [9:0]  read_sample;
  logic [3:0]  pending_read;
  logic [1:0]  bank_select [3];
  logic [2:0]  stage_live;
  logic [2:0]  stage_valid;
  logic        sample_clk;
  logic        delayed_clk;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_slot_start <= 1'b0;
      sample_slot_parity <= 1'b0;
    end else begin
      sample_valid <= ant_in_valid;
      sample_slot_start <= ant_in_slot_start;
      sample_slot_parity <= ant_in_slot_parity;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= ant_in_data;
  end

  // sample count and fill
  assign sample_index = next_index;
  assign accept = sample_valid && !bist_active;
  assign read_index = next_index - delay;

  // count, fill and bank access, clocked around each sample
  rgn_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_valid || read_valid || fill_restart || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
      fill_count <= '0;
    end else begin
      if (sample_valid) begin
        next_index <= next_index + 10'd1;
      end
      if (fill_restart) begin
        fill_count <= '0;
      end else if (accept && !fill_count[10]) begin
        fill_count <= fill_count + 11'd1;
      end
    end
  end

  // write in the first cycle, read in the second
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_enable <= '0;
      bank_read_enable <= '0;
      pending_read <= '0;
      read_valid <= 1'b0;
      read_live <= 1'b0;
    end else begin
      bank_write_enable <= '0;
      if (accept) begin
        bank_write_enable[next_index[1:0]] <= 1'b1;
      end
      bank_read_enable <= pending_read;
      pending_read <= '0;
      if (accept) begin
        pending_read[read_index[1:0]] <= 1'b1;
      end
      read_valid <= accept;
      read_live <= {1'b0, delay} <= fill_count;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (accept) begin
      bank_addr <= next_index[9:2];
      bank_write_data <= sample_data;
      read_sample <= read_index;
    end else if (read_valid) begin
      bank_addr <= read_sample[9:2];
    end
  end

  // wait for the bank read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_live <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], read_valid};
      stage_live <= {stage_live[1:0], read_live};
    end
  end

  always_ff @(posedge clk) begin
    bank_select[0] <= read_sample[1:0];
    bank_select[1] <= bank_select[0];
    bank_select[2] <= bank_select[1];
  end

  // bank mux after the read register, the sample held until the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_valid <= 1'b0;
    end else begin
      delayed_valid <= stage_valid[2];
    end
  end

  rgn_clock_gate u_delayed_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (delayed_clk)
  );

  always_ff @(posedge delayed_clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_data <= '0;
    end else begin
      delayed_data <= stage_live[2] ? bank_read_data[bank_select[2]] : 32'd0;
    end
  end

endmodule
