c2f3031fc79bbcecb45dee517f2ebe57c3250078db7d98e17b998344bcadb839  build/grade_1g/backend/results/asap7/fex/eco/6_final.def
