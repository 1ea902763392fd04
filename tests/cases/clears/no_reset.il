# A flip-flop whose reset connection is missing
module \t
  cell $_SDFF_PP0_ \flag
    connect \C \clk
    connect \D \d
    connect \Q \q
  end
end
