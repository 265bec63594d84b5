// SRAM fault injection
package sram_fault;

    // Stuck cell, the same in every macro
    localparam int ADDRESS = 'h0A;
    localparam int BIT = 5;

    // Macro kind to break: cap, xspec, spectrum, tap, or empty for none
    string kind = "";

    // Set by the one instance that took the fault
    bit claimed = 1'b0;

    // Instances of the kind that pass the fault on before one takes it
    int skip = 0;

endpackage
