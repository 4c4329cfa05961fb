// Tallies of the bound bypass checkers, which the bench judges
package mcg_bypass_tally;
  localparam int MAX_COLLARS = 16;

  int cores = 0;
  int collars = 0;
  string names [MAX_COLLARS];
  longint loads [MAX_COLLARS];
  longint writes [MAX_COLLARS];
  longint checks [MAX_COLLARS];
  longint idle_changes [MAX_COLLARS];
  longint mismatches [MAX_COLLARS];
endpackage
