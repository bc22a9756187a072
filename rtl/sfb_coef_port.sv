// Coefficient macro shared between polyphase reads and register block accesses.
module sfb_coef_port #(
  parameter int OVERLAP = 4
) (
  // Register block, s_axi_aclk levels
  input  logic                  coef_request,
  input  logic                  coef_write,
  input  logic [6:0]            coef_address,      // {set, p}
  input  logic [63:0]           coef_write_data,
  output logic                  coef_done,
  output logic                  coef_error,
  output logic [63:0]           coef_read_data,
  input  logic                  set_select,
  input  logic                  set_in_use,

  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Polyphase network reads
  input  logic                  ppn_coef_read,
  input  logic [6:0]            ppn_coef_address,
  output logic [16*OVERLAP-1:0] ppn_coef_data
);

  localparam int MACROS = (OVERLAP + 3) / 4;

  // ACCESS SLOT
  // The register block gets the macro only in cycles without a polyphase read. After a core reset a
  // request is served only once it has been seen low, so an abandoned request is never performed late.
  logic armed;
  logic read_pending;
  logic access_go;
  logic refused;
  logic access_read;
  logic access_store;
  logic access_refuse;

  assign access_go = coef_request && armed && !coef_done && !coef_error && !read_pending && !ppn_coef_read && !reset;
  assign refused = coef_address[6] == set_select || coef_address[6] == set_in_use;
  assign access_read = access_go && !coef_write;
  assign access_store = access_go && coef_write && !refused;
  assign access_refuse = access_go && coef_write && refused;

  always_ff @(posedge clk) begin
    if (!coef_request) begin
      armed <= 1'b1;
    end else if (reset) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= access_read;
    end
  end

  // ACKNOWLEDGE
  // Done and error are not cleared by a core reset, only by the fall of the request, so that an access
  // that reached the macro is still answered OKAY when the register block sees the core in reset.
  always_ff @(posedge clk) begin
    if (!coef_request) begin
      coef_done <= 1'b0;
      coef_error <= 1'b0;
    end else begin
      if (access_store || read_pending) begin
        coef_done <= 1'b1;
      end
      if (access_refuse) begin
        coef_error <= 1'b1;
      end
    end
  end

  // COEFFICIENT MACROS
  logic [64*MACROS-1:0] macro_data;

  sfb_sram_128x64 macro_low (
    .clk          (clk),
    .chip_enable  (ppn_coef_read || access_read || access_store),
    .write_enable (access_store),
    .address      (ppn_coef_read ? ppn_coef_address : coef_address),
    .write_data   (coef_write_data),
    .read_data    (macro_data[63:0])
  );

  // The register map has no window for taps 4 and up, so the second macro is only read.
  for (genvar m = 1; m < MACROS; m++) begin : g_upper
    sfb_sram_128x64 macro_upper (
      .clk          (clk),
      .chip_enable  (ppn_coef_read),
      .write_enable (1'b0),
      .address      (ppn_coef_address),
      .write_data   (64'd0),
      .read_data    (macro_data[64*m +: 64])
    );
  end

  assign ppn_coef_data = macro_data[16*OVERLAP-1:0];

  // READ DATA
  logic read_clk;

  sfb_clock_gate read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    coef_read_data <= macro_data[63:0];
  end

endmodule
