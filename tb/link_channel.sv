`timescale 1ns/1ps
module link_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,

  input  logic [15:0] in_data,
  input  logic        in_valid,
  input  logic        in_start,

  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_start,
  output logic        out_err
);
  // IMPAIRMENTS, per 100,000 packets
  int corrupt_rate;
  int drop_rate;
  int duplicate_rate;
  int error_rate;                       // link_rx_err on one beat
  bit blackout;                         // lose every packet
  bit hold;                             // keep packets queued, send none
  int force_corrupt;                    // impair the next packets, one way each
  int force_error;
  int force_truncate;
  int force_duplicate;
  int force_corrupt_data;               // corrupt the next data packets only
  int lose_every;                       // lose the first copy of each data packet of lose_stream
  int lose_stream;                      // whose sequence number is a multiple of lose_every
  bit lost_once[512];

  // STATISTICS
  int packets_in;
  int packets_out;
  int corrupted;
  int dropped;
  int duplicated;
  int errored;
  int cut;
  int data_corrupted;
  int first_copies_lost;

  logic [15:0] in_beats[$];
  logic [15:0] stored_beats[$];         // whole packets, back to back
  int stored_lengths[$];
  logic [15:0] out_beats[$];
  int out_error_beat;
  int out_index;

  function automatic void clear_statistics();
    packets_in = 0;
    packets_out = 0;
    corrupted = 0;
    dropped = 0;
    duplicated = 0;
    errored = 0;
    cut = 0;
    data_corrupted = 0;
    first_copies_lost = 0;
  endfunction

  initial begin
    corrupt_rate = 0;
    drop_rate = 0;
    duplicate_rate = 0;
    error_rate = 0;
    blackout = 0;
    hold = 0;
    force_corrupt = 0;
    force_error = 0;
    force_truncate = 0;
    force_duplicate = 0;
    force_corrupt_data = 0;
    lose_every = 0;
    lose_stream = 0;
    clear_statistics();
  end

  function automatic void lose_first_copies(int stream, int every);
    lose_stream = stream;
    lose_every = every;
    foreach (lost_once[i])
      lost_once[i] = 0;
  endfunction

  function automatic bit first_copy_lost(int length);
    int seq;
    if (lose_every == 0 || length <= 4 || out_beats[1][15] || out_beats[1][14] != lose_stream[0])
      return 0;
    seq = out_beats[1][13:5];
    if (seq % lose_every != 0 || lost_once[seq])
      return 0;
    lost_once[seq] = 1;
    first_copies_lost++;
    return 1;
  endfunction

  function automatic bit chance(int rate);
    return ($urandom % 100000) < rate;
  endfunction

  function automatic void store_packet();
    if (in_beats.size() == 0)
      return;
    packets_in++;
    stored_lengths.push_back(in_beats.size());
    foreach (in_beats[i])
      stored_beats.push_back(in_beats[i]);
    in_beats.delete();
  endfunction

  // Start packets are never duplicated, because a stale start request
  // would restart one end alone.
  function automatic void next_packet();
    int length;
    bit is_start;
    out_beats.delete();
    out_index = 0;
    out_error_beat = -1;
    while (stored_lengths.size() > 0 && out_beats.size() == 0) begin
      length = stored_lengths.pop_front();
      for (int i = 0; i < length; i++)
        out_beats.push_back(stored_beats.pop_front());
      is_start = length >= 2 && out_beats[1][15] && out_beats[1][14:13] != 2'b00;
      if (blackout || chance(drop_rate) || first_copy_lost(length)) begin
        dropped++;
        out_beats.delete();
      end else if (force_corrupt > 0 || (force_corrupt_data > 0 && length > 4)) begin
        if (force_corrupt > 0)
          force_corrupt--;
        else
          force_corrupt_data--;
        out_beats[1] = out_beats[1] ^ 16'h0001;
        corrupted++;
        if (length > 4)
          data_corrupted++;
      end else if (force_error > 0) begin
        force_error--;
        out_error_beat = length - 1;
        errored++;
      end else if (force_truncate > 0) begin
        force_truncate--;
        for (int i = 0; i < 2; i++)
          void'(out_beats.pop_back());
        cut++;
      end else begin
        if (chance(corrupt_rate)) begin
          int beat;
          beat = $urandom % length;
          out_beats[beat] = out_beats[beat] ^ (16'd1 << ($urandom % 16));
          corrupted++;
          if (length > 4)
            data_corrupted++;
        end
        if (chance(error_rate)) begin
          out_error_beat = $urandom % length;
          errored++;
        end
        if (!is_start && (force_duplicate > 0 || chance(duplicate_rate))) begin
          if (force_duplicate > 0)
            force_duplicate--;
          stored_lengths.push_front(length);
          for (int i = length - 1; i >= 0; i--)
            stored_beats.push_front(out_beats[i]);
          duplicated++;
        end
      end
    end
  endfunction

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_beats.delete();
      stored_beats.delete();
      stored_lengths.delete();
      out_beats.delete();
      out_index = 0;
      out_error_beat = -1;
      out_valid <= 0;
      out_start <= 0;
      out_err <= 0;
      out_data <= 16'd0;
    end else begin
      // collect
      if (!link_up) begin
        if (in_beats.size() > 0)
          cut++;
        in_beats.delete();
      end else begin
        if (in_valid && in_start)
          store_packet();
        if (in_valid)
          in_beats.push_back(in_data);
        else
          store_packet();
      end

      // deliver
      if (!link_up) begin
        if (out_index < out_beats.size() && out_index > 0)
          cut++;
        out_beats.delete();
        out_index = 0;
        stored_beats.delete();
        stored_lengths.delete();
      end else if (out_index >= out_beats.size() && !hold)
        next_packet();

      if (link_up && out_index < out_beats.size()) begin
        out_valid <= 1;
        out_start <= (out_index == 0);
        out_err <= (out_index == out_error_beat);
        out_data <= out_beats[out_index];
        out_index++;
        if (out_index == out_beats.size())
          packets_out++;
      end else begin
        out_valid <= 0;
        out_start <= 0;
        out_err <= 0;
        out_data <= 16'd0;
      end
    end
  end

endmodule
