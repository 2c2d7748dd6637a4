module extra_macro;
  fakeram7_2048x39 u_extra (
  );
endmodule
