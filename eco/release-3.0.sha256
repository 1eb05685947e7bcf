6115eea71575c2226c33c6df6756786d8bfd0806ec41eceddcb5b132b35a1eed  build/grade_compact/backend/results/asap7/fex/eco/6_final.def
