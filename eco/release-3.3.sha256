953fdf5948b4d70ac7d5925417e3eb2edcd085180cfffff8903246fab9b42374  build/grade_compact/backend/results/asap7/fex/eco/6_final.def
