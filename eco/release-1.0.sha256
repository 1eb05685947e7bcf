8cbaad14463636937f0006fa61d5c11b6cbc1450d5f2e591c124d366a1cbbb77  build/backend/results/asap7/fex/eco/6_final.def
