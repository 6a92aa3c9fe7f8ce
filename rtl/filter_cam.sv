// Flop CAM of connection IDs with one compare per entry.
module filter_cam #(
  parameter int CONN_COUNT = 32,
  parameter int GROUP_SIZE = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         id_load,
  input  logic [31:0]                  id_in,
  input  logic                         write_en,
  input  logic [5:0]                   write_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                  write_data,       // [62:56] read-only flags
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CONN_COUNT-1:0]        match,
  output logic [CONN_COUNT-1:0]        entry_valid,
  output logic [CONN_COUNT-1:0][31:0]  entry_id,
  output logic [CONN_COUNT-1:0][23:0]  entry_timeout
);

  localparam int GROUP_COUNT = (CONN_COUNT + GROUP_SIZE - 1) / GROUP_SIZE;

  // ID COPIES
  // Each group of entries compares against its own copy of the ID. The copies
  // carry keep so that synthesis does not merge them back into one register,
  // which would break the fanout limit.
  for (genvar g = 0; g < GROUP_COUNT; g++) begin : group
    logic [31:0] id_copy;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        id_copy <= '0;
      else if (id_load)
        id_copy <= id_in;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < CONN_COUNT; i++) begin : entry
    logic        entry_clk;
    logic        valid;
    logic [23:0] timeout;
    logic [31:0] id;
    logic        hit;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_en && write_index == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        timeout <= '0;
        id <= '0;
      end else begin
        valid <= write_data[63];
        timeout <= write_data[55:32];
        id <= write_data[31:0];
      end
    end

    // compare
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        hit <= 1'b0;
      else
        hit <= valid && id == group[i / GROUP_SIZE].id_copy;
    end

    assign match[i] = hit;
    assign entry_valid[i] = valid;
    assign entry_timeout[i] = timeout;
    assign entry_id[i] = id;
  end

endmodule
