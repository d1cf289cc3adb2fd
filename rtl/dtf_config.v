// Block configuration

package dtf_config;

  // Refit engines in each tile, 1 to 3. The tile is hardened at this value,
  // so dtf_top reads it here instead of passing a parameter to its tiles.
  localparam integer N_ENGINES = 1;

endpackage
