// Retiming stage of the two express links that pass over one router tile.
module express_stage
  import fernie_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,

    // EASTBOUND, FROM THE SENDER
    input  logic                  east_in_valid,
    input  logic                  east_in_vc,
    input  logic [DATA_WIDTH-1:0] east_in_data,
    input  logic [SIDE_WIDTH-1:0] east_in_side,
    input  logic [ADV_WIDTH-1:0]  east_in_adv,
    input  logic                  east_in_alive,
    output logic [VC_COUNT-1:0]   east_in_credit,
    output logic                  east_in_receiver_alive,

    // EASTBOUND, TO THE RECEIVER
    output logic                  east_out_valid,
    output logic                  east_out_vc,
    output logic [DATA_WIDTH-1:0] east_out_data,
    output logic [SIDE_WIDTH-1:0] east_out_side,
    output logic [ADV_WIDTH-1:0]  east_out_adv,
    output logic                  east_out_alive,
    input  logic [VC_COUNT-1:0]   east_out_credit,
    input  logic                  east_out_receiver_alive,

    // WESTBOUND, FROM THE SENDER
    input  logic                  west_in_valid,
    input  logic                  west_in_vc,
    input  logic [DATA_WIDTH-1:0] west_in_data,
    input  logic [SIDE_WIDTH-1:0] west_in_side,
    input  logic [ADV_WIDTH-1:0]  west_in_adv,
    input  logic                  west_in_alive,
    output logic [VC_COUNT-1:0]   west_in_credit,
    output logic                  west_in_receiver_alive,

    // WESTBOUND, TO THE RECEIVER
    output logic                  west_out_valid,
    output logic                  west_out_vc,
    output logic [DATA_WIDTH-1:0] west_out_data,
    output logic [SIDE_WIDTH-1:0] west_out_side,
    output logic [ADV_WIDTH-1:0]  west_out_adv,
    output logic                  west_out_alive,
    input  logic [VC_COUNT-1:0]   west_out_credit,
    input  logic                  west_out_receiver_alive,

    output logic                  idle        // no flit and no credit held in the stage
);

  localparam int ADV_VALID = ADV_WIDTH - 1;

  logic                 east_adv_valid;
  logic [ADV_VALID-1:0] east_adv_entry;  // index and hops
  logic                 west_adv_valid;
  logic [ADV_VALID-1:0] west_adv_entry;

  // QUALIFYING BITS
  // Only the bits that qualify a transfer are reset. The VC, payload, sideband and the
  // advertisement's index and hops are read only under their valid bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_out_valid <= 1'b0;
      east_adv_valid <= 1'b0;
      east_out_alive <= 1'b0;
      east_in_credit <= '0;
      east_in_receiver_alive <= 1'b0;
      west_out_valid <= 1'b0;
      west_adv_valid <= 1'b0;
      west_out_alive <= 1'b0;
      west_in_credit <= '0;
      west_in_receiver_alive <= 1'b0;
    end else begin
      east_out_valid <= east_in_valid;
      east_adv_valid <= east_in_adv[ADV_VALID];
      east_out_alive <= east_in_alive;
      east_in_credit <= east_out_credit;
      east_in_receiver_alive <= east_out_receiver_alive;
      west_out_valid <= west_in_valid;
      west_adv_valid <= west_in_adv[ADV_VALID];
      west_out_alive <= west_in_alive;
      west_in_credit <= west_out_credit;
      west_in_receiver_alive <= west_out_receiver_alive;
    end
  end

  // PAYLOAD
  always_ff @(posedge clk) begin
    east_out_vc <= east_in_vc;
    east_out_data <= east_in_data;
    east_out_side <= east_in_side;
    east_adv_entry <= east_in_adv[ADV_VALID-1:0];
    west_out_vc <= west_in_vc;
    west_out_data <= west_in_data;
    west_out_side <= west_in_side;
    west_adv_entry <= west_in_adv[ADV_VALID-1:0];
  end

  assign east_out_adv = {east_adv_valid, east_adv_entry};
  assign west_out_adv = {west_adv_valid, west_adv_entry};

  assign idle = !east_out_valid && !west_out_valid && (east_in_credit == '0) && (west_in_credit == '0);

endmodule
