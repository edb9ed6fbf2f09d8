module stepping_tie (
  output logic [3:0] stepping
);

  // Tie cells rather than a constant, so that a metal-only stepping can
  // re-tie the field without synthesis folding it into the read mux.
  TIELOx1_ASAP7_75t_R u_tie_0 (.L(stepping[0]));
  TIELOx1_ASAP7_75t_R u_tie_1 (.L(stepping[1]));
  TIELOx1_ASAP7_75t_R u_tie_2 (.L(stepping[2]));
  TIELOx1_ASAP7_75t_R u_tie_3 (.L(stepping[3]));

endmodule
