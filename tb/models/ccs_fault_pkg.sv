// Macro fault injection settings
package ccs_fault_pkg;
  string fault_macro = "";
  int fault_addr = -1;
endpackage
