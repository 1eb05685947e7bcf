3405166bbb762a0011af283adedfbeedccba47c597f6dfa5deecf99e379ef988  build/grade_1g/backend/results/asap7/fex/eco/6_final.def
