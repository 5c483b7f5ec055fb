# Release 2.2's bench runs, as changes to design.json's: OLD => NEW, or a run to add
+test=windows => +test=windows,unsupported
