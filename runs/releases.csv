release,commit,record_run,signoff_run,design_files_of
1.0,e788f2b753130971b8cfce8c2615590779f249a0,32,33,0385e94a6eadac08e7cb79b4f72534504b520fed
1.1,c30367028cc681343f12df5b180737e4b51c2bbf,36,37,9841e69fac677732b1852da3b8753190d68022f6
1.2,4af50c3c1db52adbc7a239b85abbc80af36cb408,40,41,1b3fa55698cf439d04f49f886c4a6b848934bf6a
1.3-base,c97a062bf76f1ea448ae7ea5ae1b4fb6aad4c26b,42,43,1e698955cd9c60f78d254b37911f0609c0e23156
1.3,3124100ca6bfff2a88c1c3c44fee767bcba90a03,47,48,a08838164fe29a1c4925dc2ab1a2a6f1fdc1a99a
1.4,e107dfa0217b176b03241773380eaacd7e2a4dc7,51,52,9513de82385a99e1e90fe2428171624a407d9e39
