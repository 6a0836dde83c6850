// Compensation table: drive delay and waveform select per nozzle from the fit results
module dwa_mapper
  import dwa_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // fit results
  input  logic               res_valid,
  input  logic [8:0]         res_nozzle,
  input  logic signed [15:0] res_vel,
  input  logic signed [15:0] res_ang,
  input  logic [23:0]        res_vol,
  input  logic               res_fit_valid,
  input  logic               res_angle_valid,

  // settings
  input  logic signed [15:0] v_target,
  input  logic [11:0]        delay_gain,
  input  logic [23:0]        vol_low,
  input  logic [23:0]        vol_high,
  input  logic [15:0]        angle_max,
  input  logic               fit_start,
  input  logic               fit_busy,
  input  logic               clear_busy,

  // host access to the COMP window
  input  logic               host_req,
  input  logic               host_write,
  input  logic [13:0]        host_addr,
  input  logic [31:0]        host_wdata,
  output logic               host_ack,
  output logic               host_error,
  output logic [31:0]        host_rdata,

  // memory BIST
  input  bist_req_t          bist_req,
  input  logic               bist_hold,
  output logic               idle,
  output logic [31:0]        bist_dout
);

  logic mem_en;
  logic mem_we;
  logic [8:0] mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;

  dwa_sram_1p512x32 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .en      (mem_en),
    .we      (mem_we),
    .addr    (mem_addr),
    .wdata   (mem_wdata),
    .rdata   (mem_rdata),
    .bist_req(bist_req)
  );

  assign bist_dout = mem_rdata;

  // settings as they are when FIT is written
  logic signed [15:0] fit_v_target;
  logic [11:0] fit_delay_gain;
  logic [23:0] fit_vol_low;
  logic [23:0] fit_vol_high;
  logic [15:0] fit_angle_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_v_target <= '0;
      fit_delay_gain <= '0;
      fit_vol_low <= '0;
      fit_vol_high <= '0;
      fit_angle_max <= '0;
    end else if (fit_start && !fit_busy) begin
      fit_v_target <= v_target;
      fit_delay_gain <= delay_gain;
      fit_vol_low <= vol_low;
      fit_vol_high <= vol_high;
      fit_angle_max <= angle_max;
    end
  end

  // stage 1: inputs and the velocity error
  logic s1_valid;
  logic [8:0] s1_nozzle;
  logic signed [16:0] s1_error;
  logic signed [15:0] s1_vel;
  logic signed [15:0] s1_ang;
  logic [23:0] s1_vol;
  logic s1_fit_valid;
  logic s1_angle_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_nozzle <= '0;
      s1_error <= '0;
      s1_vel <= '0;
      s1_ang <= '0;
      s1_vol <= '0;
      s1_fit_valid <= 1'b0;
      s1_angle_valid <= 1'b0;
    end else begin
      s1_valid <= res_valid;
      if (res_valid) begin
        s1_nozzle <= res_nozzle;
        s1_error <= 17'(fit_v_target) - 17'(res_vel);
        s1_vel <= res_vel;
        s1_ang <= res_ang;
        s1_vol <= res_vol;
        s1_fit_valid <= res_fit_valid;
        s1_angle_valid <= res_angle_valid;
      end
    end
  end

  // stage 2: gain and waveform select
  logic s2_valid;
  logic [8:0] s2_nozzle;
  logic signed [29:0] s2_product;
  logic signed [15:0] s2_vel;
  logic [1:0] s2_wsel;
  logic s2_fit_valid;
  logic [16:0] ang_abs;

  assign ang_abs = s1_ang[15] ? 17'(-$signed({s1_ang[15], s1_ang})) : {1'b0, s1_ang};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_nozzle <= '0;
      s2_product <= '0;
      s2_vel <= '0;
      s2_wsel <= '0;
      s2_fit_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      if (s1_valid) begin
        s2_nozzle <= s1_nozzle;
        s2_product <= s1_error * $signed({1'b0, fit_delay_gain});
        s2_vel <= s1_vel;
        s2_fit_valid <= s1_fit_valid;
        if (!s1_fit_valid || !s1_angle_valid || ang_abs > {1'b0, fit_angle_max}) begin
          s2_wsel <= 2'd3;
        end else if (s1_vol < fit_vol_low) begin
          s2_wsel <= 2'd1;
        end else if (s1_vol > fit_vol_high) begin
          s2_wsel <= 2'd2;
        end else begin
          s2_wsel <= 2'd0;
        end
      end
    end
  end

  // stage 3: shift and clamp
  logic signed [21:0] scaled;
  logic signed [11:0] drive_delay;
  logic s3_valid;
  logic [8:0] s3_nozzle;
  logic [31:0] s3_entry;

  assign scaled = 22'(s2_product >>> 8);

  always_comb begin
    if (scaled > 22'sd2047) begin
      drive_delay = 12'sd2047;
    end else if (scaled < -22'sd2048) begin
      drive_delay = -12'sd2048;
    end else begin
      drive_delay = scaled[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_nozzle <= '0;
      s3_entry <= '0;
    end else begin
      s3_valid <= s2_valid;
      if (s2_valid) begin
        s3_nozzle <= s2_nozzle;
        s3_entry <= {s2_vel, 1'b0, s2_fit_valid, s2_wsel, drive_delay};
      end
    end
  end

  // macro port: result writes first, then host reads
  logic host_pending;
  logic host_wr;
  logic [8:0] host_index;
  logic host_reading;
  logic host_capture;

  assign idle = !s1_valid && !s2_valid && !s3_valid && !mem_en && !host_reading && !host_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      mem_wdata <= '0;
      host_pending <= 1'b0;
      host_wr <= 1'b0;
      host_index <= '0;
      host_reading <= 1'b0;
      host_capture <= 1'b0;
      host_ack <= 1'b0;
      host_error <= 1'b0;
      host_rdata <= '0;
    end else begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
      host_ack <= 1'b0;
      host_error <= 1'b0;
      host_capture <= host_reading;
      host_reading <= 1'b0;

      // a pulse or a level held until host_ack
      if (host_req && !host_pending && !host_reading && !host_capture && !host_ack) begin
        host_pending <= 1'b1;
        host_wr <= host_write;
        host_index <= host_addr[8:0];
      end

      if (host_capture) begin
        host_rdata <= mem_rdata;
        host_ack <= 1'b1;
      end

      if (s3_valid) begin
        mem_en <= 1'b1;
        mem_we <= 1'b1;
        mem_addr <= s3_nozzle;
        mem_wdata <= s3_entry;
      end else if (host_pending && (fit_busy || clear_busy || bist_hold)) begin
        host_pending <= 1'b0;
        host_ack <= 1'b1;
        host_error <= 1'b1;
      end else if (host_pending && host_wr) begin
        // the window is read-only, so a write is answered at once and changes nothing
        host_pending <= 1'b0;
        host_ack <= 1'b1;
      end else if (host_pending && !res_valid && !s1_valid && !s2_valid) begin
        host_pending <= 1'b0;
        mem_en <= 1'b1;
        mem_we <= 1'b0;
        mem_addr <= host_index;
        host_reading <= 1'b1;
      end
    end
  end

endmodule
