module local_port_miter (
    input          clk,
    input          reset_n,
    input          scan_en,
    input          tile_ready,
    input          local_in_valid,
    input  [127:0] local_in_data,
    input  [15:0]  local_in_side,
    input          local_out_ready,
    input          inject_taken,
    input  [145:0] eject_flit,
    input          eject_wanted
);

  // BOTH PORTS
  wire         golden_in_ready, new_in_ready;
  wire         golden_out_valid, new_out_valid;
  wire [127:0] golden_out_data, new_out_data;
  wire [15:0]  golden_out_side, new_out_side;
  wire         golden_inject_valid, new_inject_valid;
  wire [127:0] golden_inject_data, new_inject_data;
  wire [15:0]  golden_inject_side, new_inject_side;
  wire         golden_room, new_room;
  wire         golden_empty, new_empty;

  golden_port u_golden (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .tile_ready     (tile_ready),
      .local_in_valid (local_in_valid),
      .local_in_ready (golden_in_ready),
      .local_in_data  (local_in_data),
      .local_in_side  (local_in_side),
      .local_out_valid(golden_out_valid),
      .local_out_ready(local_out_ready),
      .local_out_data (golden_out_data),
      .local_out_side (golden_out_side),
      .inject_valid   (golden_inject_valid),
      .inject_data    (golden_inject_data),
      .inject_side    (golden_inject_side),
      .inject_taken   (inject_taken),
      .eject_flit     (eject_flit),
      .eject_wanted   (eject_wanted),
      .eject_room     (golden_room),
      .empty          (golden_empty)
  );

  new_port u_new (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .tile_ready     (tile_ready),
      .local_in_valid (local_in_valid),
      .local_in_ready (new_in_ready),
      .local_in_data  (local_in_data),
      .local_in_side  (local_in_side),
      .local_out_valid(new_out_valid),
      .local_out_ready(local_out_ready),
      .local_out_data (new_out_data),
      .local_out_side (new_out_side),
      .inject_valid   (new_inject_valid),
      .inject_data    (new_inject_data),
      .inject_side    (new_inject_side),
      .inject_taken   (inject_taken),
      .eject_flit     (eject_flit),
      .eject_wanted   (eject_wanted),
      .eject_room     (new_room),
      .empty          (new_empty)
  );

  // CLOCK
  // Each solver step is half a clock period, so clk toggles on every step after the first.
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (started) assume (clk == !$past(clk));
  end

  // RESET
  // reset_n is low at the first rising edge and may stay low for more edges. Once an edge has seen it high it
  // stays high.
  reg reset_seen = 1'b0;
  reg released = 1'b0;
  reg tile_was_ready = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) reset_seen <= 1'b1;
    if (reset_seen && reset_n) released <= 1'b1;
    tile_was_ready <= tile_ready;
  end

  // ENVIRONMENT
  // Scan is held off. The allocator grants the local output only to a head bound for it and only while the queue
  // has room, so a valid ejected flit comes with eject_wanted and eject_room. The check proves this on the tile
  // in a job of its own. eject_room depends on registers alone, so taking it from the release's port is sound.
  always @* begin
    assume (!scan_en);
    if (!reset_seen) assume (!reset_n);
    if (released) assume (reset_n);
    if (eject_flit[145]) assume (eject_wanted && golden_room);
  end

  // OUTPUTS
  always @* begin
    if (reset_seen) begin
      in_ready: assert (golden_in_ready == new_in_ready);
      out_valid: assert (golden_out_valid == new_out_valid);
      out_payload: assert ({golden_out_data, golden_out_side} == {new_out_data, new_out_side});
      inject_valid: assert (golden_inject_valid == new_inject_valid);
      inject_payload: assert ({golden_inject_data, golden_inject_side} == {new_inject_data, new_inject_side});
      room: assert (golden_room == new_room);
      empty: assert (golden_empty == new_empty);
    end
  end

  // REACH
  // The proof says something only if the assumptions leave both queues free to fill.
  always @* begin
    if (released) begin
      both_full: cover (!golden_room && golden_out_valid && golden_inject_valid && !golden_in_ready && tile_was_ready);
    end
  end

endmodule
