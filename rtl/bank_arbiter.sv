`default_nettype none

module bank_arbiter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_write,
  input  logic [11:0]           in_address,

  input  logic [1:0][1:0]       offer_valid,
  input  logic [1:0][1:0][11:0] offer_address,
  input  logic [1:0]            offer_urgent,
  output logic [1:0]            grant,
  output logic [1:0]            grant_slot,

  output logic [7:0]            bank_enable,
  output logic [7:0]            bank_write,
  output logic [7:0]            bank_read,
  output logic [7:0][8:0]       bank_address,
  output logic [7:0]            bank_client
);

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

  // slot 0 offers go before slot 1 offers, so a read ahead never displaces the other client's oldest
  // read. a displaced oldest read of a contiguous stream sits on the writer's next bank and would lose
  // two cycles. between two slot 0 offers on one bank an overdue one wins, else the priority client.
  logic       priority_client;
  logic       first_clash;
  logic       first_winner;
  logic [1:0] first_grant;
  logic [1:0] second_open;
  logic       second_clash;
  logic [1:0] second_grant;

  assign first_clash  = offer_free[0][0] & offer_free[1][0] & (offer_bank[0][0] == offer_bank[1][0]);
  assign first_winner = (offer_urgent[0] != offer_urgent[1]) ? offer_urgent[1] : priority_client;

  assign first_grant[0] = offer_free[0][0] & ~(first_clash & first_winner);
  assign first_grant[1] = offer_free[1][0] & ~(first_clash & ~first_winner);

  assign second_open[0] = ~first_grant[0] & offer_free[0][1] & ~(first_grant[1] & (offer_bank[0][1] == offer_bank[1][0]));
  assign second_open[1] = ~first_grant[1] & offer_free[1][1] & ~(first_grant[0] & (offer_bank[1][1] == offer_bank[0][0]));
  assign second_clash   = second_open[0] & second_open[1] & (offer_bank[0][1] == offer_bank[1][1]);

  assign second_grant[0] = second_open[0] & ~(second_clash & priority_client);
  assign second_grant[1] = second_open[1] & ~(second_clash & ~priority_client);

  assign grant      = first_grant | second_grant;
  assign grant_slot = second_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_client <= 1'b0;
    end else if (grant[priority_client]) begin
      priority_client <= ~priority_client;
    end
  end

  // bank commands
  // the rows are chosen by binary selects, first per client by the granted slot and then per bank by
  // client. an and-or select over the four offers maps to sg13g2_a22oi_1, which the kit update bans.
  logic [1:0][2:0] granted_bank;
  logic [1:0][8:0] granted_row;
  logic [7:0]      read_bank;
  logic [7:0]      next_client;
  logic [7:0][8:0] next_address;

  for (genvar client = 0; client < 2; client++) begin : g_granted
    assign granted_bank[client] = grant_slot[client] ? offer_bank[client][1] : offer_bank[client][0];
    assign granted_row[client]  = grant_slot[client] ? offer_address[client][1][11:3] : offer_address[client][0][11:3];
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_select
    logic       client_0_hit;
    logic       client_1_hit;
    logic [8:0] read_row;

    assign client_0_hit = grant[0] & (granted_bank[0] == 3'(bank));
    assign client_1_hit = grant[1] & (granted_bank[1] == 3'(bank));
    assign read_row     = client_1_hit ? granted_row[1] : granted_row[0];

    assign read_bank[bank]    = client_0_hit | client_1_hit;
    assign next_client[bank]  = client_1_hit;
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
