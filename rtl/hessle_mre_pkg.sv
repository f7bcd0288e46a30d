// Shared widths and sizes of Hessle-MRE
package hessle_mre_pkg;

  localparam int HANDLE_BITS = 10;
  localparam int HANDLES = 1 << HANDLE_BITS;
  localparam int DESC_BITS = 10;
  localparam int DESCRIPTORS = 1 << DESC_BITS;
  localparam int INTERFACE_BITS = 8;
  localparam int INTERFACES = 1 << INTERFACE_BITS;
  localparam int PORT_GROUP_BITS = 10;
  localparam int PTR_BITS = 24;
  localparam int LEN_BITS = 14;
  localparam int FANOUT_BITS = 9;
  localparam int WEIGHT_BITS = 2;
  localparam int BANKS = 4;
  localparam int BANK_BITS = 2;

  // releases that can still be pushed after the release queue lowers the readies
  localparam int TRANSMIT_RELEASE_STAGES = 5;
  localparam int ARRIVAL_RELEASE_STAGES = 2;

endpackage
