// Synchronous reset folding

(* techmap_celltype = "$_SDFFE_[NP][NP][01][NP]_" *)
module fold_sdffe (C, R, E, D, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  input C;
  input R;
  input E;
  input D;
  output Q;

  localparam CLOCK_POL = _TECHMAP_CELLTYPE_[39:32];
  localparam RESET_POL = _TECHMAP_CELLTYPE_[31:24];
  localparam RESET_VAL = _TECHMAP_CELLTYPE_[23:16];
  localparam ENABLE_POL = _TECHMAP_CELLTYPE_[15:8];

  wire reset = (RESET_POL == "P") ? R : ~R;
  wire enable = (ENABLE_POL == "P") ? E : ~E;
  wire data = reset ? (RESET_VAL == "1") : D;

  // Reset wins over the enable, so it opens the enable too
  generate
    if (CLOCK_POL == "P") begin : g_pos
      \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(enable | reset), .D(data), .Q(Q));
    end else begin : g_neg
      \$_DFFE_NP_ _TECHMAP_REPLACE_ (.C(C), .E(enable | reset), .D(data), .Q(Q));
    end
  endgenerate
endmodule

(* techmap_celltype = "$_SDFFCE_[NP][NP][01][NP]_" *)
module fold_sdffce (C, R, E, D, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  input C;
  input R;
  input E;
  input D;
  output Q;

  localparam CLOCK_POL = _TECHMAP_CELLTYPE_[39:32];
  localparam RESET_POL = _TECHMAP_CELLTYPE_[31:24];
  localparam RESET_VAL = _TECHMAP_CELLTYPE_[23:16];
  localparam ENABLE_POL = _TECHMAP_CELLTYPE_[15:8];

  wire reset = (RESET_POL == "P") ? R : ~R;
  wire enable = (ENABLE_POL == "P") ? E : ~E;
  wire data = reset ? (RESET_VAL == "1") : D;

  generate
    if (CLOCK_POL == "P") begin : g_pos
      \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(enable), .D(data), .Q(Q));
    end else begin : g_neg
      \$_DFFE_NP_ _TECHMAP_REPLACE_ (.C(C), .E(enable), .D(data), .Q(Q));
    end
  endgenerate
endmodule

(* techmap_celltype = "$_SDFF_[NP][NP][01]_" *)
module fold_sdff (C, R, D, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  input C;
  input R;
  input D;
  output Q;

  localparam CLOCK_POL = _TECHMAP_CELLTYPE_[31:24];
  localparam RESET_POL = _TECHMAP_CELLTYPE_[23:16];
  localparam RESET_VAL = _TECHMAP_CELLTYPE_[15:8];

  wire reset = (RESET_POL == "P") ? R : ~R;
  wire data = reset ? (RESET_VAL == "1") : D;

  generate
    if (CLOCK_POL == "P") begin : g_pos
      \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(data), .Q(Q));
    end else begin : g_neg
      \$_DFF_N_ _TECHMAP_REPLACE_ (.C(C), .D(data), .Q(Q));
    end
  endgenerate
endmodule
