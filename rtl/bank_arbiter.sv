`default_nettype none

module bank_arbiter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_write,
  input  logic [11:0]           in_address,

  input  logic [1:0][1:0]       offer_valid,
  input  logic [1:0][1:0][11:0] offer_address,
  output logic [1:0]            grant,
  output logic [1:0]            grant_slot,

  output logic [7:0]            bank_enable,
  output logic [7:0]            bank_write,
  output logic [7:0]            bank_read,
  output logic [7:0][8:0]       bank_address,
  output logic [7:0]            bank_client
);

  // the priority client takes its second offer when its first would leave the other client without a bank.
  // result: high grant, high slot, low grant, low slot
  function automatic logic [3:0] arbitrate(input logic [1:0] high_free, input logic [1:0] low_free,
                                           input logic [1:0][1:0] same_bank);
    logic [1:0] low_served;
    logic [1:0] low_blocked;
    logic       high_second;
    logic       high_first;
    logic       low_first;
    logic       low_second;

    low_served[0] = (low_free[0] & ~same_bank[0][0]) | (low_free[1] & ~same_bank[0][1]);
    low_served[1] = (low_free[0] & ~same_bank[1][0]) | (low_free[1] & ~same_bank[1][1]);
    high_second = high_free[1] & (~high_free[0] | (~low_served[0] & low_served[1]));
    high_first  = high_free[0] & ~high_second;
    low_blocked[0] = (high_first & same_bank[0][0]) | (high_second & same_bank[1][0]);
    low_blocked[1] = (high_first & same_bank[0][1]) | (high_second & same_bank[1][1]);
    low_first  = low_free[0] & ~low_blocked[0];
    low_second = ~low_first & low_free[1] & ~low_blocked[1];
    return {high_first | high_second, high_second, low_first | low_second, low_second};
  endfunction

  // writer first
  logic [7:0] writer_bank;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      writer_bank[bank] = in_write & (in_address[2:0] == 3'(bank));
    end
  end

  logic [1:0][1:0][2:0] offer_bank;
  logic [1:0][1:0]      offer_free;

  for (genvar client = 0; client < 2; client++) begin : g_offer
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign offer_bank[client][slot] = offer_address[client][slot][2:0];
      assign offer_free[client][slot] = offer_valid[client][slot] & ~(in_write & (in_address[2:0] == offer_bank[client][slot]));
    end
  end

  // bank matches between the clients' offers, seen from either client
  logic [1:0][1:0] same_bank_0;
  logic [1:0][1:0] same_bank_1;

  for (genvar slot_0 = 0; slot_0 < 2; slot_0++) begin : g_match
    for (genvar slot_1 = 0; slot_1 < 2; slot_1++) begin : g_pair
      assign same_bank_0[slot_0][slot_1] = offer_bank[0][slot_0] == offer_bank[1][slot_1];
      assign same_bank_1[slot_1][slot_0] = same_bank_0[slot_0][slot_1];
    end
  end

  // both outcomes are formed and the priority register picks one
  logic       priority_client;
  logic [3:0] first_high;
  logic [3:0] second_high;

  assign first_high  = arbitrate(offer_free[0], offer_free[1], same_bank_0);
  assign second_high = arbitrate(offer_free[1], offer_free[0], same_bank_1);

  assign grant[0]      = priority_client ? second_high[1] : first_high[3];
  assign grant_slot[0] = priority_client ? second_high[0] : first_high[2];
  assign grant[1]      = priority_client ? second_high[3] : first_high[1];
  assign grant_slot[1] = priority_client ? second_high[2] : first_high[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_client <= 1'b0;
    end else if (grant[priority_client]) begin
      priority_client <= ~priority_client;
    end
  end

  // bank commands
  logic [1:0][1:0]      take;
  logic [7:0]           read_bank;
  logic [7:0]           next_client;
  logic [7:0][8:0]      next_address;

  assign take[0] = {grant[0] & grant_slot[0], grant[0] & ~grant_slot[0]};
  assign take[1] = {grant[1] & grant_slot[1], grant[1] & ~grant_slot[1]};

  for (genvar bank = 0; bank < 8; bank++) begin : g_select
    logic [3:0] hit;
    logic [8:0] read_row;

    assign hit[0] = take[0][0] & (offer_bank[0][0] == 3'(bank));
    assign hit[1] = take[0][1] & (offer_bank[0][1] == 3'(bank));
    assign hit[2] = take[1][0] & (offer_bank[1][0] == 3'(bank));
    assign hit[3] = take[1][1] & (offer_bank[1][1] == 3'(bank));

    assign read_row = ({9{hit[0]}} & offer_address[0][0][11:3]) |
                      ({9{hit[1]}} & offer_address[0][1][11:3]) |
                      ({9{hit[2]}} & offer_address[1][0][11:3]) |
                      ({9{hit[3]}} & offer_address[1][1][11:3]);

    assign read_bank[bank]    = hit != 4'b0000;
    assign next_client[bank]  = hit[2] | hit[3];
    assign next_address[bank] = writer_bank[bank] ? in_address[11:3] : read_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 8'd0;
      bank_write  <= 8'd0;
      bank_read   <= 8'd0;
      bank_client <= 8'd0;
    end else begin
      bank_enable <= writer_bank | read_bank;
      bank_write  <= writer_bank;
      bank_read   <= read_bank;
      bank_client <= next_client;
    end
  end

  // row registers, loaded only for an access
  for (genvar bank = 0; bank < 8; bank++) begin : g_row
    logic       row_clock;
    logic [8:0] row;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (writer_bank[bank] | read_bank[bank]),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= next_address[bank];
    end

    assign bank_address[bank] = row;
  end

endmodule

`default_nettype wire
