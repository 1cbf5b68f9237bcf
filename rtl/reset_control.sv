// Reset synchronizers and the per-tile reset pipeline of the segment.
module reset_control
  import fernie_pkg::*;
(
    input  logic                  clk,
    input  logic                  pclk,
    input  logic                  rst_n,
    input  logic                  presetn,
    input  logic                  scan_mode,
    input  logic [TILE_COUNT-1:0] tile_dead,        // fault map bits of the eight tiles
    input  logic                  map_loaded,
    output logic                  clk_reset_n,      // clk side of the top, held until the tiles are in reset
    output logic                  clk_running,      // synchronizer output alone, for the status crossing
    output logic                  pclk_reset_n,     // pclk side of the top
    output logic [TILE_COUNT-1:0] tile_reset_n
);

  logic                  clk_released;
  logic                  pclk_released;
  logic [TILE_COUNT-1:0] tile_hold;
  logic [TILE_COUNT-1:0] tile_release_stage;
  logic [TILE_COUNT-1:0] tile_release;

  // SYNCHRONIZERS
  reset_sync u_clk_reset_sync (
      .clk         (clk),
      .reset_n     (rst_n),
      .reset_n_sync(clk_released)
  );

  reset_sync u_pclk_reset_sync (
      .clk         (pclk),
      .reset_n     (presetn),
      .reset_n_sync(pclk_released)
  );

  // TOP CLK-SIDE RESET
  // The top's clk-side blocks leave reset four cycles after the synchronizer, once every
  // tile has entered its own reset through the pipeline below. Otherwise a pulse shorter
  // than two cycles would let a tile's last events reach cleared counters, and an express
  // stage pass a tile's old alive.
  logic [3:0] clk_release_delay;

  always_ff @(posedge clk) begin
    clk_release_delay <= {clk_release_delay[2:0], clk_released};
  end

  // SCAN OVERRIDE
  assign clk_reset_n = (clk_released & (&clk_release_delay)) | scan_mode;
  assign pclk_reset_n = pclk_released | scan_mode;
  assign clk_running = clk_released;

  // TILE RESET PIPELINE
  // A tile stays in reset while the clk side is in reset, while it is marked dead,
  // and until a fault map has been loaded since the clk side left reset.
  assign tile_hold = {TILE_COUNT{!clk_released || !map_loaded}} | tile_dead;

  always_ff @(posedge clk) begin
    tile_release_stage <= ~tile_hold;
    tile_release <= tile_release_stage;
  end

  assign tile_reset_n = tile_release | {TILE_COUNT{scan_mode}};

endmodule
