// Engine parameters

package gs_pkg;

  // write-combining entries in each bank
  localparam int WCB_ENTRIES = 8;

  // tiles in flight between request and tile beat
  localparam int TILE_ENTRIES = 7;

  localparam int MAX_VOXELS = 1024;
  localparam int RULEBOOK_WORDS = 1024;

endpackage
