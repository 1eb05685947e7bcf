a0a38e794d7f53ee0ff6fa1f9665b9cdadfdeb733ae996f39082386e4cacdc53  build/grade_1g/backend/results/asap7/fex/eco/6_final.def
