# Synchronous-reset flip-flops of a small module, as write_rtlil -selected gives them
module \t
  cell $_SDFF_PP0_ $auto$ff.cc:337:slice$450
    connect \C \clk
    connect \D \d [0]
    connect \Q \q [0]
    connect \R \clear_wide
  end
  cell $_SDFF_PP0_ $auto$ff.cc:337:slice$451
    connect \C \clk
    connect \D \d [1]
    connect \Q \q [1]
    connect \R \clear_wide
  end
  cell $_SDFFE_PP0P_ \count[0]
    connect \C \clk
    connect \D \d [2]
    connect \E \enable
    connect \Q \q [2]
    connect \R \clear_wide
  end
  cell $_SDFF_PN0_ \flag
    connect \C \clk
    connect \D \d [3]
    connect \Q \q [3]
    connect \R \clear_narrow [1]
  end
end
