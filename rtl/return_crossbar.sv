`default_nettype none

module return_crossbar (
  input  logic [7:0][63:0]      bank_data,
  // bank 0 is the default of the binary select, so its flags are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][1:0][1:0]  bank_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][1:0]       bypass_select,
  input  logic [1:0][63:0]      bypass_data,
  output logic [1:0][1:0][63:0] client_data
);

  // column stage, beside banks c and c + 4
  logic [1:0][1:0][3:0][63:0] column_data;

  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar client = 0; client < 2; client++) begin : g_client
      for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        assign column_data[client][lane][column] = bank_valid[column + 4][client][lane] ? bank_data[column + 4] : bank_data[column];
      end
    end
  end

  // center stage
  // binary selects keep sg13g2_a22oi_1 out of the crossbar. in a cycle without a return a lane carries
  // some bank's data, which the merger ignores because it loads only with return_valid.
  for (genvar client = 0; client < 2; client++) begin : g_center
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [3:0][63:0] columns;
      logic [1:0]       column_index;

      assign columns         = column_data[client][lane];
      assign column_index[0] = bank_valid[1][client][lane] | bank_valid[5][client][lane] | bank_valid[3][client][lane] | bank_valid[7][client][lane];
      assign column_index[1] = bank_valid[2][client][lane] | bank_valid[6][client][lane] | bank_valid[3][client][lane] | bank_valid[7][client][lane];

      assign client_data[client][lane] = bypass_select[client][lane] ? bypass_data[client] : columns[column_index];
    end
  end

endmodule

`default_nettype wire
