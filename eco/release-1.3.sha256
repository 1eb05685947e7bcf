ed126f30271f186c7ad2589e90c249170a6f93ee0eaf23c932e9238839292eee  build/backend/results/asap7/fex/eco/6_final.def
