// =============================================================================
// fakeram_256x64.v : 256x64 macro model with a stuck-at cell
// =============================================================================
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];

  // ---- Stuck-at cell
  // +stuck_macro names the wrapper instance (u_list2 and so on), and the
  // cell at +stuck_address, +stuck_bit keeps +stuck_value whatever is written.
  string      target;
  string      path;
  reg         stuck;
  integer     stuck_address;
  integer     stuck_bit;
  integer     stuck_value;
  reg [63:0] stuck_mask;
  reg [63:0] stuck_force;

  initial begin
    stuck         = 1'b0;
    stuck_address = 21;
    stuck_bit     = 5;
    stuck_value   = 0;
    path          = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", target)) begin
      stuck = nsu_path_has(path, target);
    end
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    stuck_mask  = {{63{1'b0}}, 1'b1} << stuck_bit;
    stuck_force = stuck_value != 0 ? stuck_mask : {64{1'b0}};
    if (stuck) begin
      $display("stuck-at injected: %s address %0d bit %0d value %0d", path, stuck_address, stuck_bit,
               stuck_value);
    end
  end

  // The instance name must appear as a whole path element.
  function automatic bit nsu_path_has(string text, string name);
    int n;
    n = name.len();
    for (int i = 0; i + n <= text.len(); i++) begin
      if (text.substr(i, i + n - 1) == name &&
          (i == 0 || text[i - 1] == "." || text[i - 1] == "\\") &&
          (i + n == text.len() || text[i + n] == "." || text[i + n] == " ")) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---- Access
  // A write also returns the old word, as the macro does
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        if (stuck && addr_in == stuck_address) begin
          mem[addr_in] <= (wd_in & ~stuck_mask) | stuck_force;
        end else begin
          mem[addr_in] <= wd_in;
        end
      end
    end
  end

endmodule
