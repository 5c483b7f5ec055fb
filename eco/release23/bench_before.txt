# Release 2.3's changed bench runs on release 2.1's RTL, each with a message that its log must hold
+test=latency,inorder,fullrate => PAYLOAD, four reads of two beats and eight of one: no CplD beat at edge 21, beat 11 of 16 left at edge 22
+test=hazards,writeback => register write 0 cycles behind R1, behind context 1's walk, R2 at A \+ 0x80: first dword [0-9a-f]+ is lane 0 of PAYLOAD line 0x46, expected line 0x42
