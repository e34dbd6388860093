// Behavioural single-port 256x32 SRAM with its BIST multiplexer and an optional stuck bit.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input             A_CLK,
  input             A_MEN,
  input             A_WEN,
  input             A_REN,
  input      [7:0]  A_ADDR,
  input      [31:0] A_DIN,
  input             A_DLY,
  output reg [31:0] A_DOUT,
  input      [31:0] A_BM,
  input             A_BIST_CLK,
  input             A_BIST_EN,
  input             A_BIST_MEN,
  input             A_BIST_WEN,
  input             A_BIST_REN,
  input      [7:0]  A_BIST_ADDR,
  input      [31:0] A_BIST_DIN,
  input      [31:0] A_BIST_BM
);

  localparam int FAULT_ADDRESS = 'h5a;
  localparam int FAULT_BIT = 5;

  reg [31:0] memory [0:255];
  reg [31:0] stuck;

  // Stuck bit where the plusarg mbist_fault names this instance. Commas separate names, and the
  // dotted parts of a name must appear in the instance path in order, each within one level or
  // across levels, so that the prefixes a flattened netlist adds (u_u_accumulator) still match.
  // Generate indices are matched without their brackets (g_macro1), to keep shells out, and
  // escapes and spaces are dropped.
  function automatic int find_from(string text, string part, int from);
    for (int start = from; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return start + part.len();
    return -1;
  endfunction

  function automatic bit fault_selected(string full_path);
    string path;
    string list;
    string name;
    string part;
    int first;
    int part_first;
    int position;
    if (!$value$plusargs("mbist_fault=%s", list))
      return 0;
    path = "";
    for (int i = 0; i < full_path.len(); i++)
      if (full_path[i] != "[" && full_path[i] != "]" && full_path[i] != "\\" && full_path[i] != " ")
        path = {path, full_path.substr(i, i)};
    first = 0;
    for (int last = 0; last <= list.len(); last++) begin
      if (last < list.len() && list[last] != ",")
        continue;
      name = list.substr(first, last - 1);
      first = last + 1;
      if (name.len() == 0)
        continue;
      position = 0;
      part_first = 0;
      for (int cut = 0; cut <= name.len() && position >= 0; cut++) begin
        if (cut < name.len() && name[cut] != ".")
          continue;
        part = name.substr(part_first, cut - 1);
        part_first = cut + 1;
        if (part.len() > 0)
          position = find_from(path, part, position);
      end
      if (position >= 0)
        return 1;
    end
    return 0;
  endfunction

  function automatic [31:0] merged(input [7:0] address, input [31:0] data, input [31:0] mask);
    merged = (memory[address] & ~mask) | (data & mask);
    if (address == 8'(FAULT_ADDRESS))
      merged = merged | stuck;
  endfunction

  // POWER-UP CONTENTS
  initial begin
    stuck = '0;
    if (fault_selected($sformatf("%m"))) begin
      stuck[FAULT_BIT] = 1'b1;
      $display("SRAM %m: bit %0d of word %0d stuck at 1", FAULT_BIT, FAULT_ADDRESS);
    end
    for (int word = 0; word < 256; word++)
      for (int column = 0; column < 32; column += 32)
        memory[word][column +: 32] = $urandom();
    memory[FAULT_ADDRESS] = memory[FAULT_ADDRESS] | stuck;
  end

  // PORT A
  wire          a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire          a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire          a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire          a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]    a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0]   a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0]   a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  wire          a_unused_dly = A_DLY;

  // SETUP AND HOLD OF THE FUNCTIONAL PINS
  // The kit's model checks A_MEN, A_WEN and A_REN against the rising edge of A_CLK while A_MEN is
  // high, A_ADDR during a read or write and A_DIN during a write. At the typical corner and the
  // sharpest transition its timing library asks 0.20 to 0.30 ns of setup on the enables and 0.24
  // to 0.55 ns of hold on all five pins. In this zero-delay model a pin driven from a flop on the
  // clock changes at the edge's own time, which stands for a change one flop delay later and is
  // left to timing analysis. A change at any other time comes from an asynchronous source, such
  // as a reset, and is judged against a window from SETUP_WINDOW before to HOLD_WINDOW after each
  // edge, narrower than the library's. An access that such a change violates is undefined: a
  // write leaves unknown data in the word that it addressed before the change and in the one
  // that it addresses at the next edge, and a read leaves unknown data on A_DOUT. Unknown data is
  // given as the word inverted, so that a two-state simulation sees the change.
  // In ns: sign-off's stub of this model keeps the parameters and cannot read a time literal there
  localparam real SETUP_WINDOW = 0.2;
  localparam real HOLD_WINDOW = 0.4;

  reg        pin_men = 1'b0;                 // functional pins as they last stood
  reg        pin_wen = 1'b0;
  reg        pin_ren = 1'b0;
  reg [7:0]  pin_addr = 8'd0;
  reg [31:0] pin_din = 32'd0;
  realtime   edge_time = -1.0;               // the last rising edge of A_CLK
  reg        edge_men = 1'b0;                // functional pins at that edge
  reg        edge_access = 1'b0;
  reg        edge_write = 1'b0;
  reg [7:0]  edge_addr = 8'd0;
  realtime   change_time = -1.0;             // the last pin change away from an edge
  reg        change_access = 1'b0;           // the access set up just before it
  reg        change_write = 1'b0;
  reg [7:0]  change_addr = 8'd0;
  reg        hold_violation = 1'b0;          // the access of the last edge violated
  reg        setup_violation;
  reg        violated_write;
  reg [7:0]  violated_addr;

  always @(A_MEN or A_WEN or A_REN or A_ADDR or A_DIN) begin
    if (A_BIST_EN === 1'b0 && $realtime != edge_time) begin
      if ($realtime != change_time) begin
        change_time = $realtime;
        change_access = pin_men === 1'b1 && (pin_wen === 1'b1 || pin_ren === 1'b1);
        change_write = pin_men === 1'b1 && pin_wen === 1'b1;
        change_addr = pin_addr;
      end
      if ($realtime - edge_time < HOLD_WINDOW * 1ns
          && ((edge_men && (A_MEN !== pin_men || A_WEN !== pin_wen || A_REN !== pin_ren))
              || (edge_access && A_ADDR !== pin_addr) || (edge_write && A_DIN !== pin_din)))
        hold_violation = 1'b1;
    end
    pin_men = A_MEN;
    pin_wen = A_WEN;
    pin_ren = A_REN;
    pin_addr = A_ADDR;
    pin_din = A_DIN;
  end

  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      memory[a_addr] <= merged(a_addr, a_din, a_bm);
      if (a_ren)
        A_DOUT <= merged(a_addr, a_din, a_bm);
    end else if (a_men && a_ren) begin
      A_DOUT <= memory[a_addr];
    end

    // A violation of the last edge's access (hold) or of this one (setup) overrides the access
    setup_violation = A_BIST_EN === 1'b0 && change_time > edge_time && $realtime - change_time < SETUP_WINDOW * 1ns
                      && (change_access || (A_MEN === 1'b1 && (A_WEN === 1'b1 || A_REN === 1'b1)));
    if (hold_violation || setup_violation) begin
      violated_write = hold_violation ? edge_write : change_write || (A_MEN === 1'b1 && A_WEN === 1'b1);
      violated_addr = hold_violation ? edge_addr : change_addr;
      if (hold_violation)
        $display("SRAM %m: a pin moved at %0.3f ns, inside the hold window of the clock edge at %0.3f ns",
                 change_time, edge_time);
      else
        $display("SRAM %m: a pin moved at %0.3f ns, inside the setup window of the clock edge at %0.3f ns",
                 change_time, $realtime);
      if (violated_write) begin
        memory[violated_addr] <= ~memory[violated_addr];
        memory[A_ADDR] <= ~memory[A_ADDR];
        $display("SRAM %m: write violated, words %0d and %0d left unknown", violated_addr, A_ADDR);
      end else begin
        A_DOUT <= ~A_DOUT;
      end
    end
    hold_violation = 1'b0;
    edge_time = $realtime;
    edge_men = A_BIST_EN === 1'b0 && A_MEN === 1'b1;
    edge_access = edge_men && (A_WEN === 1'b1 || A_REN === 1'b1);
    edge_write = edge_men && A_WEN === 1'b1;
    edge_addr = A_ADDR;
  end

  // BIST_EN CHANGES
  // The datasheet allows no read, write or write-through in the cycle before or after a
  // change of A_BIST_EN, through either set of pins. The check starts once BIST_EN has been
  // low for 16 edges, so that the power-up state and the first reset are not judged.
  reg a_bist_en_last;
  reg a_access_last;
  reg [4:0] a_quiet = 5'd0;                  // edges with A_BIST_EN low, up to 16
  wire a_access = (A_MEN === 1'b1 && (A_WEN === 1'b1 || A_REN === 1'b1))
                  || (A_BIST_MEN === 1'b1 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1));

  always @(posedge A_CLK) begin
    if (a_quiet == 5'd16 && (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1)
        && (a_bist_en_last === 1'b0 || a_bist_en_last === 1'b1)
        && A_BIST_EN !== a_bist_en_last && (a_access || a_access_last))
      $error("SRAM %m: port A access next to a change of A_BIST_EN");
    a_bist_en_last <= A_BIST_EN;
    a_access_last <= a_access;
    if (a_quiet != 5'd16)
      a_quiet <= (A_BIST_EN === 1'b0) ? a_quiet + 5'd1 : 5'd0;
  end

endmodule
