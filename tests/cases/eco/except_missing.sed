# Drop one removed gate from the frozen table's exceptions
/"rebuffer3162", /s/"rebuffer3162", //
