class prq_report;

  static int errors = 0;
  static int earlier_errors = 0;
  static int kind_errors[string];
  static string first_error = "";
  static longint core_edge = 0;

  static function void error(string kind, string text);
    errors++;
    if (kind_errors.exists(kind))
      kind_errors[kind]++;
    else
      kind_errors[kind] = 1;
    if (errors == 1)
      first_error = $sformatf("%s at core edge %0d: %s", kind, core_edge, text);
    if (kind_errors[kind] <= 4)
      $display("ERROR %s at core edge %0d: %s", kind, core_edge, text);
  endfunction

  static function void summary();
    string kind;
    if (kind_errors.first(kind)) begin
      do
        $display("CHECK %s failed %0d times", kind, kind_errors[kind]);
      while (kind_errors.next(kind));
    end
    if (errors != 0)
      $display("FIRST %s", first_error);
  endfunction

  // a run of several passes reports each on its own, so that the first errors of a later pass are printed too
  static function void next_section();
    earlier_errors += errors;
    errors = 0;
    kind_errors.delete();
    first_error = "";
  endfunction

  static function int all_errors();
    return earlier_errors + errors;
  endfunction

endclass
