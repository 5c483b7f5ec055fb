# Release 2.3's bench runs, as changes to design.json's: OLD => NEW, or a run to add
+test=latency,inorder => +test=latency,inorder,fullrate
+test=hazards => +test=hazards,writeback
