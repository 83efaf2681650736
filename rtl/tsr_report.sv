// Report packet of one block from a one-packet buffer onto the tracker stream.
module tsr_report
  import tsr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // CLOSED LIST AND TRACKER STATE
  input  logic                                build,
  input  logic [31:0]                         list_seq,
  input  logic [BANKS-1:0]                    list_mask,
  input  logic [BANKS-1:0]                    list_overrun,
  input  logic [3:0]                          list_count,
  input  logic [CANDIDATES-1:0]               list_entry_valid,
  input  logic [CANDIDATES-1:0][31:0]         list_peak,
  input  logic [CANDIDATES-1:0][1:0]          list_bank,
  input  logic [CANDIDATES-1:0][HYP_W-1:0]    list_hyp,
  input  logic [CANDIDATES-1:0][FFT_LOG2-1:0] list_bin,
  input  logic [31:0]                         list_mean,
  input  logic                                track_detected,
  input  logic [31:0]                         track_freq,
  input  logic [31:0]                         track_rate,
  input  logic [31:0]                         track_accel,
  output logic [15:0]                         report_drops,

  // TRACKER STREAM
  output logic                                trk_tvalid,
  input  logic                                trk_tready,
  output logic [63:0]                         trk_tdata,
  output logic                                trk_tlast
);

  localparam int BEAT_W = $clog2(REPORT_BEATS);
  localparam logic [BEAT_W-1:0] LAST_BEAT = BEAT_W'(REPORT_BEATS - 1);

  // PACKET BUFFER
  logic                                  loaded;     // beats left to move out
  logic [BEAT_W-1:0]                     beat;       // next beat to move out
  logic [31:0]                           packet_seq;
  logic [15:0]                           packet_drops;
  logic [BANKS-1:0]                      packet_mask;
  logic [BANKS-1:0]                      packet_overrun;
  logic                                  packet_detected;
  logic [3:0]                            packet_count;
  logic [CANDIDATES-1:0]                 packet_valid;
  logic [CANDIDATES-1:0][31:0]           packet_peak;
  logic [CANDIDATES-1:0][1:0]            packet_bank;
  logic [CANDIDATES-1:0][HYP_W-1:0]      packet_hyp;
  logic [CANDIDATES-1:0][FFT_LOG2-1:0]   packet_bin;
  logic [31:0]                           packet_freq;
  logic [31:0]                           packet_rate;
  logic [31:0]                           packet_accel;
  logic [31:0]                           packet_mean;

  logic                                  move_beat;
  logic                                  accept;

  assign move_beat = loaded && (!trk_tvalid || trk_tready);
  assign accept = build && (!loaded || (move_beat && beat == LAST_BEAT));

  // Invalid candidates and the mean of an empty list are stored as zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_seq <= '0;
      packet_drops <= '0;
      packet_mask <= '0;
      packet_overrun <= '0;
      packet_detected <= 1'b0;
      packet_count <= '0;
      packet_valid <= '0;
      packet_peak <= '0;
      packet_bank <= '0;
      packet_hyp <= '0;
      packet_bin <= '0;
      packet_freq <= '0;
      packet_rate <= '0;
      packet_accel <= '0;
      packet_mean <= '0;
    end else if (accept) begin
      packet_seq <= list_seq;
      packet_drops <= report_drops;
      packet_mask <= list_mask;
      packet_overrun <= list_overrun;
      packet_detected <= track_detected;
      packet_count <= list_count;
      packet_valid <= list_entry_valid;
      for (int k = 0; k < CANDIDATES; k++) begin
        packet_peak[k] <= list_entry_valid[k] ? list_peak[k] : '0;
        packet_bank[k] <= list_entry_valid[k] ? list_bank[k] : '0;
        packet_hyp[k] <= list_entry_valid[k] ? list_hyp[k] : '0;
        packet_bin[k] <= list_entry_valid[k] ? list_bin[k] : '0;
      end
      packet_freq <= track_freq;
      packet_rate <= track_rate;
      packet_accel <= track_accel;
      packet_mean <= list_entry_valid[0] ? list_mean : '0;
    end
  end

  // DROPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_drops <= '0;
    end else if (build && !accept && report_drops != '1) begin
      report_drops <= report_drops + 1'b1;
    end
  end

  // BEAT SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      beat <= '0;
    end else if (accept) begin
      loaded <= 1'b1;
      beat <= '0;
    end else if (move_beat) begin
      if (beat == LAST_BEAT) begin
        loaded <= 1'b0;
        beat <= '0;
      end else begin
        beat <= beat + 1'b1;
      end
    end
  end

  // BEAT FORMAT
  logic [63:0] beat_data;

  always_comb begin
    beat_data = '0;
    if (beat == '0) begin
      beat_data[63:32] = packet_seq;
      beat_data[31:16] = packet_drops;
      beat_data[15:12] = packet_mask;
      beat_data[11:8] = packet_overrun;
      beat_data[4] = packet_detected;
      beat_data[3:0] = packet_count;
    end else if (beat == LAST_BEAT - 1'b1) begin
      beat_data[63:32] = packet_freq;
      beat_data[31:0] = packet_rate;
    end else if (beat == LAST_BEAT) begin
      beat_data[63:32] = packet_accel;
      beat_data[31:0] = packet_mean;
    end else begin
      for (int k = 0; k < CANDIDATES; k++) begin
        if (beat == BEAT_W'(k + 1)) begin
          beat_data[63:32] = packet_peak[k];
          beat_data[31] = packet_valid[k];
          beat_data[29:28] = packet_bank[k];
          beat_data[25:16] = packet_hyp[k];
          beat_data[FFT_LOG2-1:0] = packet_bin[k];
        end
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_tvalid <= 1'b0;
      trk_tdata <= '0;
      trk_tlast <= 1'b0;
    end else if (move_beat) begin
      trk_tvalid <= 1'b1;
      trk_tdata <= beat_data;
      trk_tlast <= beat == LAST_BEAT;
    end else if (trk_tready) begin
      trk_tvalid <= 1'b0;
    end
  end

endmodule
