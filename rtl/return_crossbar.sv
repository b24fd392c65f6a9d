`default_nettype none

module return_crossbar (
  input  logic [7:0][63:0] bank_data,
  input  logic [7:0][1:0]  bank_valid,
  input  logic [1:0]       bypass_select,
  input  logic [1:0][63:0] bypass_data,
  output logic [1:0][63:0] client_data
);

  // column stage, beside banks c and c + 4
  logic [3:0][1:0][63:0] column_data;

  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar client = 0; client < 2; client++) begin : g_client
      assign column_data[column][client] = (bank_data[column]     & {64{bank_valid[column][client]}}) |
                                           (bank_data[column + 4] & {64{bank_valid[column + 4][client]}});
    end
  end

  // center stage
  for (genvar client = 0; client < 2; client++) begin : g_center
    assign client_data[client] = bypass_select[client] ? bypass_data[client] :
                                 column_data[0][client] | column_data[1][client] |
                                 column_data[2][client] | column_data[3][client];
  end

endmodule

`default_nettype wire
