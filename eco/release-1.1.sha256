a01a6f3bf907e49810762129816417243c42781c270d938e23c16d3a78083033  build/eco1/backend/results/asap7/fex/eco/6_final.def
