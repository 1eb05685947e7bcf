4f46d94af7b9b351872c1e004389649e64d9c59a0812bf43517729db5ea7d942  build/grade_compact/backend/results/asap7/fex/eco/6_final.def
