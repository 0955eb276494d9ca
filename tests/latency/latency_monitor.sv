// Reconstruction latency monitor
module latency_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       xf_valid,
  input logic       xf_ready,
  input logic       front_isp,
  input logic       queue_push,
  input logic [1:0] queue_kind,
  input logic       rec_valid,
  input logic       rec_ready,
  input logic [1:0] rec_kind,
  input logic       rec_last
);

  // A beat starts in the cycle that recon takes it from the lanes (xf_valid and xf_ready) and
  // ends in the first cycle that it is on rec_data with rec_valid. When rec_ready refused the
  // port in any cycle between the two, the beat may have waited behind earlier beats, so it
  // ends instead in the cycle after it entered recon's rec_ queue, the first cycle that it
  // could leave.
  typedef struct packed {
    int taken;
    int stalls;
    int queued;
  } mark_t;

  int    cycle;
  int    stalls;
  logic  port_open;
  int    port_cycle;
  int    port_stalls;
  mark_t taken_beats[$];
  mark_t queued_beats[$];

  int beats;
  int at_port;
  int last_beats;
  int worst;
  int worst_last;
  int worst_cycle;
  int histogram[16];

  always_ff @(posedge clk) begin
    mark_t beat;
    int    distance;
    if (!rst_n) begin
      port_open = 1'b0;
      taken_beats.delete();
      queued_beats.delete();
    end else begin
      // lanes to recon, recon to its rec_ queue
      if (xf_valid && xf_ready && front_isp) begin
        taken_beats.push_back('{cycle, stalls, 0});
      end
      if (queue_push && queue_kind == 2'd1) begin
        if (taken_beats.size() == 0) begin
          $display("LATENCY ERROR cycle %0d: ISP beat queued with no lane beat behind it", cycle);
        end else begin
          beat        = taken_beats.pop_front();
          beat.queued = cycle;
          queued_beats.push_back(beat);
        end
      end

      // first cycle on the port and the transfer
      if (rec_valid && !port_open) begin
        port_cycle  = cycle;
        port_stalls = stalls;
        port_open   = 1'b1;
      end
      if (rec_valid && rec_ready) begin
        if (rec_kind == 2'd1) begin
          if (queued_beats.size() == 0) begin
            $display("LATENCY ERROR cycle %0d: ISP beat on rec_ with no lane beat behind it", cycle);
          end else begin
            beat = queued_beats.pop_front();
            if (port_stalls == beat.stalls) begin
              distance = port_cycle - beat.taken;
              at_port++;
            end else begin
              distance = beat.queued + 1 - beat.taken;
            end
            beats++;
            if (distance > worst) begin
              worst       = distance;
              worst_cycle = cycle;
            end
            if (rec_last) begin
              last_beats++;
              if (distance > worst_last) worst_last = distance;
            end
            histogram[distance > 15 ? 15 : distance]++;
          end
        end
        port_open = 1'b0;
      end
    end
    if (rec_valid && !rec_ready) stalls++;
    cycle++;
  end

  final begin
    $display("LATENCY beats %0d at_port %0d last_beats %0d worst %0d worst_last %0d worst_cycle %0d pending %0d",
             beats, at_port, last_beats, worst, worst_last, worst_cycle, taken_beats.size() + queued_beats.size());
    for (int d = 0; d < 16; d++) begin
      if (histogram[d] != 0) $display("LATENCY histogram %0d %0d", d, histogram[d]);
    end
  end

endmodule

bind intra_trial latency_monitor u_latency_monitor (
  .clk       (clk),
  .rst_n     (core_rst_n),
  .xf_valid  (xf_valid),
  .xf_ready  (xf_ready),
  .front_isp (u_recon.front_isp),
  .queue_push(u_recon.pipe_push),
  .queue_kind(u_recon.push_word[86:85]),
  .rec_valid (rec_valid),
  .rec_ready (rec_ready),
  .rec_kind  (rec_kind),
  .rec_last  (rec_last)
);
