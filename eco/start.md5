0eb4dda86a34d4210a14ffcb38d0f9f1  build/lce/final.def
