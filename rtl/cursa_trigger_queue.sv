// ============================================================================
// cursa_trigger_queue.sv  Sixteen-entry trigger queue with triplicated pointers
// ============================================================================

module cursa_trigger_queue #(
  parameter int WIDTH    = 27,
  parameter int FLAG_BIT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             tail_flag,
  output logic [4:0]       count,
  output logic             empty,
  output logic             full,
  output logic             upset
);

  logic [15:0][WIDTH-1:0] entry;
  logic [3:0]             read_pointer;
  logic [3:0]             write_pointer;
  logic [3:0]             last_written;
  logic [2:0]             upsets;

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  cursa_tmr_reg #(.WIDTH(4)) u_read_pointer (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (pop),
    .d      (read_pointer + 4'd1),
    .inject (1'b0),
    .q      (read_pointer),
    .upset  (upsets[0])
  );

  cursa_tmr_reg #(.WIDTH(4)) u_write_pointer (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (push),
    .d      (write_pointer + 4'd1),
    .inject (1'b0),
    .q      (write_pointer),
    .upset  (upsets[1])
  );

  // The pointers meet on an empty and on a full queue, and two voted flags
  // tell the two apart. The unit never pushes into a full queue or pops an
  // empty one.
  logic push_fills;
  logic pop_drains;

  assign push_fills = (write_pointer + 4'd1) == read_pointer;
  assign pop_drains = (read_pointer + 4'd1) == write_pointer;

  cursa_tmr_reg #(
    .WIDTH       (2),
    .RESET_VALUE (2'b01)
  ) u_ends (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (push ^ pop),
    .d      ({push && push_fills, pop && pop_drains}),
    .inject (1'b0),
    .q      ({full, empty}),
    .upset  (upsets[2])
  );

  assign count = {full, write_pointer - read_pointer};

  assign upset = |upsets;

  // ==========================================================================
  // Storage
  // ==========================================================================

  // One clock gate an entry replaces a load multiplexer on every bit
  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    cursa_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && (write_pointer == 4'(k))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= push_data;
      end
    end

    assign entry[k] = word;
  end

  assign last_written = write_pointer - 4'd1;
  assign head         = entry[read_pointer];
  assign tail_flag    = entry[last_written][FLAG_BIT];

endmodule
