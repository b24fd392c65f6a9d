`default_nettype none

module return_crossbar (
  input  logic [7:0][63:0] bank_data,
  // bank 0 is the default of the binary select, so its flags are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][1:0]  bank_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]       bypass_select,
  input  logic [1:0][63:0] bypass_data,
  output logic [1:0][63:0] client_data
);

  // column stage, beside banks c and c + 4
  logic [1:0][3:0][63:0] column_data;

  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar client = 0; client < 2; client++) begin : g_client
      assign column_data[client][column] = bank_valid[column + 4][client] ? bank_data[column + 4] : bank_data[column];
    end
  end

  // center stage
  // binary selects keep sg13g2_a22oi_1 out of the crossbar. in a cycle without a return client_data
  // carries some bank's data, which the merger ignores because it loads only with return_valid.
  for (genvar client = 0; client < 2; client++) begin : g_center
    logic [3:0][63:0] columns;
    logic [1:0]       column_index;

    assign columns         = column_data[client];
    assign column_index[0] = bank_valid[1][client] | bank_valid[5][client] | bank_valid[3][client] | bank_valid[7][client];
    assign column_index[1] = bank_valid[2][client] | bank_valid[6][client] | bank_valid[3][client] | bank_valid[7][client];

    assign client_data[client] = bypass_select[client] ? bypass_data[client] : columns[column_index];
  end

endmodule

`default_nettype wire
