// =============================================================================
// check_reset_x_ingress_unreset.sv  Ingress left out of the reset
// =============================================================================

// The ingress unit's reset is held inactive, as if its distribution register
// had been left unconnected. The reset check must then see unknown outputs.
module check_reset_x_ingress_unreset;

  initial begin
    force ttc.ingress_rst_n = 1'b1;
  end

endmodule

bind ttc check_reset_x_ingress_unreset u_ingress_unreset ();
