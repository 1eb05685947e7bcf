3020c23bd44c42c40711041ed26d6f23112728289e021d1c01ad7ac3184db859  build/backend/results/asap7/fex/eco/6_final.def
