`default_nettype none

module bank_arbiter (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_write,
  input  logic [11:0]           in_address,

  input  logic [1:0][1:0]       offer_valid,
  input  logic [1:0][1:0][11:0] offer_address,
  input  logic [1:0][1:0]       offer_lane,
  input  logic [1:0]            offer_urgent,
  input  logic [1:0]            offer_dual,
  input  logic [1:0]            offer_lead,
  input  logic [1:0]            request_start,
  output logic [1:0][1:0]       grant,

  output logic [7:0]            bank_enable,
  output logic [7:0]            bank_write,
  output logic [7:0]            bank_read,
  output logic [7:0][8:0]       bank_address,
  output logic [7:0]            bank_client,
  output logic [7:0]            bank_lane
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
  logic [1:0]           pair_open;

  for (genvar client = 0; client < 2; client++) begin : g_offer
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign offer_bank[client][slot] = offer_address[client][slot][2:0];
      assign offer_free[client][slot] = offer_valid[client][slot] & ~(in_write & (in_address[2:0] == offer_bank[client][slot]));
    end

    // both reads of a client in one cycle only while it owes cycles, and only on two lanes
    assign pair_open[client] = offer_dual[client] & (offer_lane[client][0] != offer_lane[client][1]);
  end

  // order of the four offers
  // a leading client (a request across banks whose merger is short of words) goes first with both its
  // reads, so it never loses a cycle: when the writer holds the bank of its oldest read, the next read
  // is on another bank and no later offer can take it. of two leading clients the older request goes
  // first. an idle client may lead, which leaves the other's order as it would be without a leader.
  // without a leader the oldest reads go before the reads ahead, an overdue one first on a shared bank,
  // then by rotating priority.
  logic       priority_client;
  logic       older_client;
  logic [1:0] leading;
  logic       lead_client;
  logic       first_winner;

  assign leading      = offer_lead;
  assign lead_client  = (leading[0] & leading[1]) ? older_client : leading[1];
  assign first_winner = (offer_urgent[0] != offer_urgent[1]) ? offer_urgent[1] : priority_client;

  // offers on one bank, numbered client * 2 + slot
  logic [3:0]  offer_open;
  logic [15:0] offer_clash;

  assign offer_open = offer_free;

  for (genvar number = 0; number < 4; number++) begin : g_clash
    for (genvar other = 0; other < 4; other++) begin : g_other
      if (number / 2 == other / 2) begin : g_own
        assign offer_clash[4 * number + other] = 1'b0;
      end else begin : g_cross
        assign offer_clash[4 * number + other] = offer_bank[number / 2][number % 2] == offer_bank[other / 2][other % 2];
      end
    end
  end

  // grants in one order, each on a bank that neither the writer nor an earlier grant holds. a client's
  // two slots are always on different banks, so only the other client's grants can clash.
  function automatic logic [3:0] grants_in_order(input logic [7:0] order, input logic [3:0] open,
                                                 input logic [15:0] clash, input logic [1:0] pair);
    logic [3:0] granted;
    logic [1:0] number;
    granted = '0;
    for (int position = 0; position < 4; position++) begin
      number = order[2 * position +: 2];
      granted[number] = open[number] & ~|(granted & clash[4 * number +: 4])
                        & (~number[0] | ~granted[{number[1], 1'b0}] | pair[number[1]]);
    end
    return granted;
  endfunction

  // every order is evaluated, and the mode selects one, to keep the offers' banks off the select path
  logic [3:0] lead_0_grants;
  logic [3:0] lead_1_grants;
  logic [3:0] rotating_00_grants;
  logic [3:0] rotating_01_grants;
  logic [3:0] rotating_10_grants;
  logic [3:0] rotating_11_grants;
  logic [3:0] rotating_grants;

  assign lead_0_grants      = grants_in_order({2'd3, 2'd2, 2'd1, 2'd0}, offer_open, offer_clash, pair_open);
  assign lead_1_grants      = grants_in_order({2'd1, 2'd0, 2'd3, 2'd2}, offer_open, offer_clash, pair_open);
  assign rotating_00_grants = grants_in_order({2'd3, 2'd1, 2'd2, 2'd0}, offer_open, offer_clash, pair_open);
  assign rotating_01_grants = grants_in_order({2'd1, 2'd3, 2'd2, 2'd0}, offer_open, offer_clash, pair_open);
  assign rotating_10_grants = grants_in_order({2'd3, 2'd1, 2'd0, 2'd2}, offer_open, offer_clash, pair_open);
  assign rotating_11_grants = grants_in_order({2'd1, 2'd3, 2'd0, 2'd2}, offer_open, offer_clash, pair_open);

  // rotating orders are named by the slot 0 winner and the priority client
  assign rotating_grants = first_winner ? (priority_client ? rotating_11_grants : rotating_10_grants)
                                        : (priority_client ? rotating_01_grants : rotating_00_grants);
  assign grant           = (|leading) ? (lead_client ? lead_1_grants : lead_0_grants) : rotating_grants;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_client <= 1'b0;
      older_client    <= 1'b0;
    end else begin
      if (priority_client ? |grant[1] : |grant[0]) begin
        priority_client <= ~priority_client;
      end
      if (request_start[0] != request_start[1]) begin
        older_client <= request_start[0];
      end
    end
  end

  // bank commands
  // the rows are chosen by binary selects, per bank first by client and then by the granted slot. an
  // and-or select over the four offers maps to sg13g2_a22oi_1, which the kit update bans.
  logic [7:0]      read_bank;
  logic [7:0]      next_client;
  logic [7:0]      next_lane;
  logic [7:0][8:0] next_address;

  for (genvar bank = 0; bank < 8; bank++) begin : g_select
    logic [1:0][1:0] hit;
    logic            read_client;
    logic            read_slot;
    logic [8:0]      read_row;

    for (genvar client = 0; client < 2; client++) begin : g_hit
      for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        assign hit[client][slot] = grant[client][slot] & (offer_bank[client][slot] == 3'(bank));
      end
    end

    assign read_client = hit[1][0] | hit[1][1];
    assign read_slot   = read_client ? hit[1][1] : hit[0][1];
    assign read_row    = read_client ? (read_slot ? offer_address[1][1][11:3] : offer_address[1][0][11:3])
                                     : (read_slot ? offer_address[0][1][11:3] : offer_address[0][0][11:3]);

    assign read_bank[bank]    = |hit;
    assign next_client[bank]  = read_client;
    assign next_lane[bank]    = read_client ? (read_slot ? offer_lane[1][1] : offer_lane[1][0])
                                            : (read_slot ? offer_lane[0][1] : offer_lane[0][0]);
    assign next_address[bank] = writer_bank[bank] ? in_address[11:3] : read_row;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= 8'd0;
      bank_write  <= 8'd0;
      bank_read   <= 8'd0;
      bank_client <= 8'd0;
      bank_lane   <= 8'd0;
    end else begin
      bank_enable <= writer_bank | read_bank;
      bank_write  <= writer_bank;
      bank_read   <= read_bank;
      bank_client <= next_client;
      bank_lane   <= next_lane;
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
